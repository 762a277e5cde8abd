set checkpoint $::env(RESULTS_DIR)/3_pdn.odb
source flow/open.tcl

set db [ord::get_db]
set scan_enable [$block findNet scan_en]

# swap every DFFHQN for its SDFH twin, keeping name, clock, data and output
set flops {}
set kept {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9])(_ASAP7_75t_.*)$} $name -> size suffix]
      || [string match "u_reset_synchronizer*" [$inst getName]]} {
    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match ICG* $name]} {
      lappend kept "[$inst getName] $name"
    }
    continue
  }
  set instance [$inst getName]
  set connections {}
  foreach pin {CLK D QN} {
    lappend connections $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster SDFH$size$suffix] $instance]
  foreach {pin net} $connections {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  lappend flops $flop
}
global_connect
puts "scan: [llength $flops] flops swapped to SDFH"
foreach line $kept {
  puts "scan: not in a chain: $line"
}

# first placement, for the chain order
global_placement -density $::env(PLACE_DENSITY)

# two chains, the west and the east half of the flops by x. each runs in stripes of
# alternating direction over its half and ends at the south edge, near its pins.
set stripe_width 6.0
set dbu [$block getDbUnitsPerMicron]

# with SCAN_BY_CLOCK_GATE, the flops of one clock gate follow each other in a chain, so that
# each shift step but the one between two gates runs between registers of one gated branch of
# the tree, whose common clock path takes out most of the derate. the flops of every other
# clock net stand alone. the groups split into halves by their mean x, and a chain takes its
# groups in the order of their median place on the stripes, each group's flops in stripe order.
proc clock_group {flop} {
  if {!$::env(SCAN_BY_CLOCK_GATE)} {
    return [$flop getName]
  }
  set net [[$flop findITerm CLK] getNet]
  set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
  if {$driver eq "NULL" || [[$driver getInst] findITerm GCLK] eq "NULL"} {
    return [$flop getName]
  }
  return [[$driver getInst] getName]
}
set groups [dict create]
foreach flop $flops {
  dict lappend groups [clock_group $flop] $flop
}
set by_x [lsort -real -index 1 [lmap {group members} $groups {
  set sum 0.0
  foreach flop $members {
    set sum [expr {$sum + [lindex [$flop getLocation] 0]}]
  }
  list $members [expr {$sum / [llength $members]}]
}]]
set west {}
set east {}
foreach item $by_x {
  foreach flop [lindex $item 0] {
    if {[llength $west] < [llength $flops] / 2} {
      lappend west [list $flop [lindex [$flop getLocation] 0]]
    } else {
      lappend east [list $flop [lindex [$flop getLocation] 0]]
    }
  }
}
set halves [list $west $east]
puts "scan: [dict size $groups] groups of flops by clock"

set record [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $record "# chain position instance inverted"
puts $record "# inverted: the flop holds the scan_in bit inverted, since every SDFH passes QN on"
set chain 0
foreach members $halves {
  set left [tcl::mathfunc::min {*}[lmap member $members {lindex $member 1}]]
  set stripes [dict create]
  foreach member $members {
    lassign $member flop x
    set stripe [expr {int(($x - $left) / ($stripe_width * $dbu))}]
    dict lappend stripes $stripe [list $flop [lindex [$flop getLocation] 1]]
  }
  set order {}
  set count [dict size $stripes]
  set index 0
  foreach stripe [lsort -integer [dict keys $stripes]] {
    # the last stripe runs south, so that the chain ends at the south edge
    if {($count - 1 - $index) % 2 == 0} {
      set direction -decreasing
    } else {
      set direction -increasing
    }
    foreach item [lsort -integer $direction -index 1 [dict get $stripes $stripe]] {
      lappend order [lindex $item 0]
    }
    incr index
  }

  # each group at the median place of its flops in the stripe order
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

  # scan_in to the first SI, each QN to the next SI, the last QN to the scan_out buffer
  set previous [$block findNet "scan_in\[$chain\]"]
  set position 0
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan_qn"]
      [$flop findITerm QN] connect $previous
    }
    puts $record "$chain $position [string map {\\ {}} [$flop getName]] [expr {$position % 2}]"
    incr position
  }

  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set buffer [lindex [lmap iterm [$port_net getITerms] {
    if {![$iterm isOutputSignal]} continue
    $iterm getInst
  }] 0]
  if {$buffer eq ""} {
    error "scan_out\[$chain\] has no driver"
  }
  set input [lindex [lmap iterm [$buffer getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }] 0]
  set tie_net [$input getNet]
  $input connect $previous
  puts $record "$chain end scan_out\[$chain\] [expr {$position % 2}]"
  puts "scan: chain $chain from scan_in\[$chain\] through $position flops to scan_out\[$chain\]"

  # the tie that held the output low goes once nothing else reads it
  set readers [lmap iterm [$tie_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
  if {[llength $readers] == 0 && [llength [$tie_net getBTerms]] == 0} {
    foreach iterm [$tie_net getITerms] {
      if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    odb::dbNet_destroy $tie_net
  }
  incr chain
}
close $record

# At the top every scan output passes an AND with scan_en, so that the ports read 0 outside
# shift and are known from the first reset on. A partition leaves its chain ends plain, so
# that its timing views keep the arcs of its chains for the top's shift mode.
if {$::env(GATE_SCAN_OUTPUTS)} {
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> index]} continue
    set port_net [$bterm getNet]
    set driver [lindex [lmap iterm [$port_net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set iterm
    }] 0]
    if {$driver eq ""} {
      error "scan_out\[$index\] has no driver"
    }
    set chain_net [odb::dbNet_create $block "scan_out_chain_$index"]
    $driver disconnect
    $driver connect $chain_net
    set gated_net [odb::dbNet_create $block "scan_out_gated_$index"]
    set gate [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_L] "scan_out_gate_$index"]
    [$gate findITerm A] connect $chain_net
    [$gate findITerm B] connect $scan_enable
    [$gate findITerm Y] connect $gated_net

    # the port gets its buffer here, since the port buffering skips an output that is
    # constant in func, and sign-off wants a buffer at every port that switches
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $gated_net
    [$buffer findITerm Y] connect $port_net
    puts "scan: scan_out\[$index\] gated by scan_en"
  }
}

write_db $::env(RESULTS_DIR)/4_scan.odb
write_def $::env(RESULTS_DIR)/4_scan.def
