set port_distance $::env(PORT_CELL_DISTANCE)
set port_density $::env(PORT_CELL_DENSITY)
set dbu [$block getDbUnitsPerMicron]

proc is_register {inst} {
  set master [$inst getMaster]
  expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}
}

proc other_iterms {net direction} {
  if {$net eq "NULL"} {
    return {}
  }
  lmap iterm [$net getITerms] {
    if {[$iterm getIoType] ne $direction} continue
    set iterm
  }
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getSigType] eq "SIGNAL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] eq "SIGNAL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# the clock is left out, and so is scan_en, since it reaches every flop and repair builds its tree
set clock_ports [lmap pin [get_property [all_clocks] sources] {get_full_name $pin}]

proc port_cells_of {bterm} {
  global clock_ports
  set net [$bterm getNet]
  set name [$bterm getName]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $name eq "scan_en" || $name in $clock_ports} {
    return {}
  }
  set cells {}
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [other_iterms $net INPUT] {
      set buffer [$iterm getInst]
      lappend cells [list $buffer buffer]
      foreach sink [other_iterms [output_net $buffer] INPUT] {
        if {[is_register [$sink getInst]] && [[$sink getMTerm] getName] eq "D"} {
          lappend cells [list [$sink getInst] register]
        }
      }
    }
  } else {
    foreach iterm [other_iterms $net OUTPUT] {
      set buffer [$iterm getInst]
      lappend cells [list $buffer buffer]
      foreach source [other_iterms [input_net $buffer] OUTPUT] {
        if {[is_register [$source getInst]]} {
          lappend cells [list [$source getInst] register]
        }
      }
    }
  }
  return $cells
}

proc pin_point {bterm} {
  global dbu
  set box [[lindex [$bterm getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# the buffer of each port and the registers right behind it, inputs first. a register between an
# input and an output goes to the input, since the load at an input pin is what the other side drives.
set port_cells {}
set claimed [dict create]
set bterms [lsort -command {apply {{a b} {
  expr {[$a getIoType] eq [$b getIoType] ? 0 : ([$a getIoType] eq "INPUT" ? -1 : 1)}
}}} [$block getBTerms]]
foreach bterm $bterms {
  foreach cell [port_cells_of $bterm] {
    lassign $cell inst kind
    if {[dict exists $claimed [$inst getName]] || [$inst isFixed]} continue
    dict set claimed [$inst getName] 1
    lappend port_cells [list $inst $bterm $kind]
  }
}
if {[llength $port_cells] == 0} {
  error "no port cells found"
}

# free sites of each row, taken by fixed cells, macros with their halos and blockages. the
# partial blockages keep their room for hold buffers, so port cells stand beside them.
set obstacles {}
foreach inst [$block getInsts] {
  if {![$inst isFixed]} continue
  set shape [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    lappend obstacles [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
  } else {
    lappend obstacles [list [expr {[$shape xMin] - [$halo xMin]}] [expr {[$shape yMin] - [$halo yMin]}] \
      [expr {[$shape xMax] + [$halo xMax]}] [expr {[$shape yMax] + [$halo yMax]}]]
  }
}
foreach blockage [$block getBlockages] {
  set shape [[$blockage getBBox] getBox]
  lappend obstacles [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
}

set rows [lsort -command {apply {{a b} {
  expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}
}}} [$block getRows]]
set site_width [[[lindex $rows 0] getSite] getWidth]
set row_taken {}
foreach row $rows {
  set box [$row getBBox]
  set taken [lrepeat [$row getSiteCount] 0]
  foreach obstacle $obstacles {
    lassign $obstacle lx ly ux uy
    if {$uy <= [$box yMin] || $ly >= [$box yMax] || $ux <= [$box xMin] || $lx >= [$box xMax]} continue
    set first [expr {max(0, ($lx - [$box xMin]) / $site_width)}]
    set last [expr {min([$row getSiteCount] - 1, ($ux - [$box xMin] + $site_width - 1) / $site_width - 1)}]
    for {set site $first} {$site <= $last} {incr site} {
      lset taken $site 1
    }
  }
  lappend row_taken $taken
}

# the first free run of sites from a start site, stepping by one site either way
proc free_run {taken start sites step} {
  set count [llength $taken]
  for {set site $start} {$site >= 0 && $site + $sites <= $count} {incr site $step} {
    if {[lsearch -exact [lrange $taken $site [expr {$site + $sites - 1}]] 1] < 0} {
      return $site
    }
  }
  return -1
}

# each cell at the free place nearest its pin, by wire length. all buffers go ahead of the
# registers, since the wire between pin and buffer is the load that the other side drives, and
# the pins at the ends of an edge go first, since they can spill only one way. every cell keeps
# a gap beside it, so that the strip stays at the stated density.
set pin_ys [lmap entry $port_cells {lindex [pin_point [lindex $entry 1]] 1}]
set middle [expr {([tcl::mathfunc::min {*}$pin_ys] + [tcl::mathfunc::max {*}$pin_ys]) / 2.0}]
set order [lsort -real -decreasing -index 0 [lmap entry $port_cells y $pin_ys {
  list [expr {abs($y - $middle) + ([lindex $entry 2] eq "buffer" ? 1000.0 : 0.0)}] $entry
}]]
set placed {}
set farthest 0.0
set farthest_port ""
foreach item $order {
  set entry [lindex $item 1]
  lassign $entry inst bterm
  lassign [pin_point $bterm] pin_x pin_y
  set master [$inst getMaster]
  set sites [expr {[$master getWidth] / $site_width}]
  set reserve [expr {int(ceil($sites / $port_density))}]
  set half_width [expr {[$master getWidth] / 2.0 / $dbu}]
  set half_height [expr {[$master getHeight] / 2.0 / $dbu}]
  set best {}
  set best_cost $port_distance
  set rows_by_distance [lsort -real -index 0 [lmap row $rows index [lsearch -all $rows *] {
    set box [$row getBBox]
    list [expr {abs(([$box yMin] + [$box yMax]) / 2.0 / $dbu - $pin_y)}] $index
  }]]
  foreach candidate $rows_by_distance {
    lassign $candidate dy index
    if {$dy >= $best_cost} break
    set row [lindex $rows $index]
    set box [$row getBBox]
    set target [expr {int(round(($pin_x - $half_width) * $dbu - [$box xMin]) / $site_width)}]
    set target [expr {max(0, min([$row getSiteCount] - $reserve, $target))}]
    foreach step {1 -1} {
      set site [free_run [lindex $row_taken $index] $target $reserve $step]
      if {$site < 0} continue
      set x [expr {([$box xMin] + $site * $site_width) / double($dbu)}]
      set cost [expr {abs($x + $half_width - $pin_x) + $dy}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $index $site $x]
      }
    }
  }
  if {$best eq ""} {
    error "port cell [$inst getName] of [$bterm getName] finds no place within $port_distance um"
  }
  lassign $best index site x
  set taken [lindex $row_taken $index]
  for {set s $site} {$s < $site + $reserve} {incr s} {
    lset taken $s 1
  }
  lset row_taken $index $taken
  set row [lindex $rows $index]
  $inst setOrient [$row getOrient]
  $inst setLocation [expr {[[$row getBBox] xMin] + $site * $site_width}] [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  lappend placed $inst
  if {$best_cost > $farthest} {
    set farthest $best_cost
    set farthest_port [$bterm getName]
  }
}
puts [format "port cells: %d cells of %d ports placed, farthest %.2f um from its pin (%s)" \
  [llength $placed] [llength [lsort -unique [lmap entry $port_cells {lindex $entry 1}]]] $farthest $farthest_port]

# the list that the distance check reads after placement and after routing
set table [open $::env(REPORTS_DIR)/port_cells.txt w]
foreach entry $port_cells {
  puts $table "[[lindex $entry 0] getName] [[lindex $entry 1] getName] [lindex $entry 2]"
}
close $table
