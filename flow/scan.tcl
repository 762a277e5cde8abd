set checkpoint $::env(RESULTS_DIR)/3_pdn.odb
source flow/open.tcl

proc pin {cell port} {
  get_pins -of_objects $cell -filter "name == $port"
}

proc driver {net} {
  get_pins -quiet -of_objects $net -filter "direction == output"
}

proc location {cell} {
  [sta::sta_to_db_inst $cell] getLocation
}

# scan flops
# the swap goes through delete and make, since replace_cell wants the same pins and SDFH has
# two more. the new flop takes the name as the database keeps it, with its brackets escaped.
set flops {}
set kept {}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {![regexp {^DFFHQN(x[0-9])(_ASAP7_75t_.*)$} $master -> size suffix]
      || [string match u_reset_synchronizer* [get_full_name $cell]]} {
    if {[get_property $cell is_sequential] && ![get_property $cell is_macro] && ![string match ICG* $master]} {
      lappend kept "[get_full_name $cell] $master"
    }
    continue
  }
  set name [string map {[ \\[ ] \\]} [get_full_name $cell]]
  set nets [lmap port {CLK D QN} {get_nets -quiet -of_objects [pin $cell $port]}]
  delete_instance $cell
  set flop [make_instance $name SDFH$size$suffix]
  foreach port {CLK D QN} net $nets {
    if {$net ne ""} {
      connect_pin $net [pin $flop $port]
    }
  }
  connect_pin scan_en [pin $flop SE]
  lappend flops $flop
}
global_connect
puts "scan: [llength $flops] flops swapped to SDFH"
foreach line $kept {
  puts "scan: not in a chain: $line"
}

# placement for chain order
global_placement -density $::env(PLACE_DENSITY)

source flow/spares.tcl

# clock groups
# with SCAN_BY_CLOCK_GATE the flops of one clock gate follow each other in a chain, so that
# most shift steps stay within one gated branch of the tree and its common path takes out the
# derate. every other flop is a group of its own.
proc clock_group {flop} {
  if {$::env(SCAN_BY_CLOCK_GATE)} {
    set source [driver [get_nets -quiet -of_objects [pin $flop CLK]]]
    if {$source ne ""} {
      set gate [get_cells -of_objects $source]
      if {[pin $gate GCLK] ne ""} {
        return [get_full_name $gate]
      }
    }
  }
  return [get_full_name $flop]
}

set groups [dict create]
foreach flop $flops {
  dict lappend groups [clock_group $flop] $flop
}
puts "scan: [dict size $groups] groups of flops by clock"

# west and east halves
set by_x [lsort -real -index 1 [lmap {group members} $groups {
  set sum 0.0
  foreach flop $members {
    set sum [expr {$sum + [lindex [location $flop] 0]}]
  }
  list $members [expr {$sum / [llength $members]}]
}]]
set west {}
set east {}
foreach item $by_x {
  foreach flop [lindex $item 0] {
    if {[llength $west] < [llength $flops] / 2} {
      lappend west $flop
    } else {
      lappend east $flop
    }
  }
}

set record [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $record "# chain position instance inverted"
puts $record "# inverted: the flop holds the scan_in bit inverted, since every SDFH passes QN on"
set dbu [$block getDbUnitsPerMicron]
set stripe_width [expr {6.0 * $dbu}]
set chain 0
foreach members [list $west $east] {

  # stripe order
  # stripes alternate in direction and the last one runs south, so that the chain ends
  # at the south edge near its pins
  set left [tcl::mathfunc::min {*}[lmap flop $members {lindex [location $flop] 0}]]
  set stripes [dict create]
  foreach flop $members {
    lassign [location $flop] x y
    dict lappend stripes [expr {int(($x - $left) / $stripe_width)}] [list $flop $y]
  }
  set order {}
  set count [dict size $stripes]
  set index 0
  foreach stripe [lsort -integer [dict keys $stripes]] {
    set direction [expr {($count - 1 - $index) % 2 == 0 ? "-decreasing" : "-increasing"}]
    foreach item [lsort -integer $direction -index 1 [dict get $stripes $stripe]] {
      lappend order [lindex $item 0]
    }
    incr index
  }

  # groups by median place
  set places [dict create]
  set position 0
  foreach flop $order {
    dict lappend places [clock_group $flop] $position
    incr position
  }
  set keyed [lmap {group positions} $places {
    list $group [lindex [lsort -integer $positions] [expr {[llength $positions] / 2}]]
  }]
  set rank [dict create]
  foreach item [lsort -integer -index 1 [lsort -index 0 $keyed]] {
    dict set rank [lindex $item 0] [dict size $rank]
  }
  set position 0
  set keyed [lmap flop $order {
    set item [list $flop [dict get $rank [clock_group $flop]] $position]
    incr position
    set item
  }]
  set order [lmap item [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $item 0}]

  # stitch
  set previous [get_nets "scan_in\[$chain\]"]
  set position 0
  foreach flop $order {
    connect_pin $previous [pin $flop SI]
    set previous [get_nets -quiet -of_objects [pin $flop QN]]
    if {$previous eq ""} {
      set previous [make_net [get_full_name $flop]_scan_qn]
      connect_pin $previous [pin $flop QN]
    }
    puts $record "$chain $position [get_full_name $flop] [expr {$position % 2}]"
    incr position
  }

  # chain end
  set port_net [get_nets -of_objects [get_ports "scan_out\[$chain\]"]]
  set output [driver $port_net]
  if {$output eq ""} {
    error "scan_out\[$chain\] has no driver"
  }
  set input [get_pins -of_objects [get_cells -of_objects $output] -filter "direction == input"]
  set tie_net [get_nets -of_objects $input]
  disconnect_pin $tie_net $input
  connect_pin $previous $input
  puts $record "$chain end scan_out\[$chain\] [expr {$position % 2}]"
  puts "scan: chain $chain from scan_in\[$chain\] through $position flops to scan_out\[$chain\]"

  # unused tie
  if {[get_pins -quiet -of_objects $tie_net -filter "direction == input"] eq ""
      && [get_ports -quiet -of_objects $tie_net] eq ""} {
    delete_instance [get_cells -quiet -of_objects [get_pins -quiet -of_objects $tie_net] -filter "ref_name =~ TIE*"]
    delete_net $tie_net
  }
  incr chain
}
close $record

# gated scan outputs
# at the top every scan output passes an AND with scan_en, so that the ports read 0 outside shift
# and are known from the first reset on. a partition leaves its chain ends plain, so that its
# timing views keep the arcs of its chains for the top's shift mode.
if {$::env(GATE_SCAN_OUTPUTS)} {
  foreach name [lsort [lmap port [get_ports scan_out*] {get_full_name $port}]] {
    regexp {\[([0-9]+)\]$} $name -> index
    set port_net [get_nets -of_objects [get_ports $name]]
    set output [driver $port_net]
    if {$output eq ""} {
      error "scan_out\[$index\] has no driver"
    }
    set chain_net [make_net scan_out_chain_$index]
    disconnect_pin $port_net $output
    connect_pin $chain_net $output
    set gated_net [make_net scan_out_gated_$index]
    set gate [make_instance scan_out_gate_$index AND2x2_ASAP7_75t_L]
    connect_pin $chain_net [pin $gate A]
    connect_pin scan_en [pin $gate B]
    connect_pin $gated_net [pin $gate Y]

    # the port buffering skips an output that is constant in func, and sign-off wants a
    # buffer at every port that switches
    set buffer [make_instance scan_out_buffer_$index BUFx2_ASAP7_75t_L]
    connect_pin $gated_net [pin $buffer A]
    connect_pin $port_net [pin $buffer Y]
    puts "scan: scan_out\[$index\] gated by scan_en"
  }
}

write_db $::env(RESULTS_DIR)/4_scan.odb
write_def $::env(RESULTS_DIR)/4_scan.def
