# bits of the named ports, each bus in bit order
proc port_bits {names} {
  set bits {}
  foreach name $names {
    set found [lsort -unique -dictionary [lmap port [get_ports -quiet [list $name "$name\[*\]"]] {get_full_name $port}]]
    if {$found eq ""} {
      error "no port $name"
    }
    lappend bits {*}$found
  }
  return $bits
}

# pins in a row along one edge of the die, from a start position in steps
proc place_edge_pins {side layer bits start step} {
  global die_lx die_ly die_ux die_uy
  set position $start
  foreach bit $bits {
    switch $side {
      west { set location [list $die_lx $position] }
      east { set location [list $die_ux $position] }
      south { set location [list $position $die_ly] }
      north { set location [list $position $die_uy] }
    }
    place_pin -pin_name $bit -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}
