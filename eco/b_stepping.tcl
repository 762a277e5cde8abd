# the routed a stepping with the parasitics of its sign-off run, timed by the b constraints
set checkpoint $::env(A_DIR)/6_final.odb
set corners {slow fast}
set ::clock_tree_built 1
source flow/open.tcl
set signoff_spef [dict create slow SS fast FF typical TT]
foreach corner $corners {
  read_spef -corner $corner $::env(ECO_PARASITICS)/[dict get $signoff_spef $corner].spef
}

# the port budgets from the register nearest the mean clock arrival on these wires, as in sign-off
read_sdc $::env(FUNC_SDC)
set results $::env(ECO_DIR)
set reports $results/reports
file mkdir $reports
set dbu [$block getDbUnitsPerMicron]

proc quoted {name} {
  string map {[ \\[ ] \\]} $name
}

# the top's stream inputs take their budgets here from one reference register for both corners,
# where sign-off picks it at each corner, so the registers that they feed are repaired with more
# hold uncertainty than the b stepping's 10 ps. the setting is taken off before the constraints are written.
set input_clock_pins {}
if {$::env(ECO_INPUT_HOLD_PORTS) ne ""} {
  set input_ends [get_fanout -from [get_ports [split $::env(ECO_INPUT_HOLD_PORTS)]] -endpoints_only]
  foreach cell [get_cells -of_objects $input_ends] {
    lappend input_clock_pins {*}[get_pins [quoted [get_full_name $cell]]/CLK]
  }
  set_clock_uncertainty -hold [expr {10 + $::env(ECO_INPUT_HOLD_EXTRA)}] $input_clock_pins
  puts "b_stepping: [llength $input_clock_pins] registers behind the inputs take $::env(ECO_INPUT_HOLD_EXTRA) ps more hold uncertainty"
}

proc is_fill {master} {
  foreach pattern $::env(FILL_CELLS) {
    if {[string match $pattern [$master getName]]} {
      return 1
    }
  }
  return 0
}

proc figure {name value} {
  puts $::summary [format "%-28s %s" $name $value]
}

# figures against the b targets, before and after the repair. the shift mode is timed by
# holding scan_en high under the functional clock, which leaves hold as in that mode.
proc report_stage {stage} {
  global block dbu reports corners
  set ::summary [open $reports/${stage}_summary.txt w]

  report_checks -path_delay max -group_path_count 10 -corner slow -digits 1 > $reports/${stage}_paths.txt
  report_checks -path_delay min -group_path_count 10 -corner fast -digits 1 > $reports/${stage}_hold_paths.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_rules.txt
  figure setup_wns [format "%.1f ps" [worst_slack -max -corner slow]]
  figure setup_tns [format "%.1f ps" [total_negative_slack -max -corner slow]]
  foreach corner $corners {
    figure hold_wns_$corner [format "%.1f ps" [worst_slack -min -corner $corner]]
  }
  figure hold_violations [sta::endpoint_violation_count min]
  set_case_analysis 1 [get_ports scan_en]
  foreach corner $corners {
    figure hold_wns_${corner}_shift [format "%.1f ps" [worst_slack -min -corner $corner]]
  }
  figure hold_violations_shift [sta::endpoint_violation_count min]
  set_case_analysis 0 [get_ports scan_en]

  # worst transition on signal and clock nets
  set signal_slew 0.0
  set clock_slew 0.0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    foreach iterm [$net getITerms] {
      set pin [get_pins -quiet [quoted [string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]]]]
      if {$pin eq ""} continue
      set slew [get_property $pin slew_max]
      if {$slew eq "" || $slew eq "INF"} continue
      if {[$net getSigType] eq "CLOCK"} {
        set clock_slew [expr {max($clock_slew, $slew)}]
      } else {
        set signal_slew [expr {max($signal_slew, $slew)}]
      }
    }
  }
  figure max_transition_signal [format "%.1f ps" $signal_slew]
  figure max_transition_clock [format "%.1f ps" $clock_slew]
  figure slew_violations [sta::max_slew_violation_count]
  figure capacitance_violations [sta::max_capacitance_violation_count]

  # cells, hold buffers and threshold voltages; taps, fill and macros apart
  set cells 0
  set cell_area 0.0
  set holds 0
  set hold_area 0.0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [is_fill $master]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      incr holds
      set hold_area [expr {$hold_area + $area}]
    }
  }
  figure cells $cells
  figure cell_area [format "%.1f um2" $cell_area]
  figure slvt_share [format "%.1f %% (%d cells)" [expr {100.0 * $slvt / $cells}] $slvt]
  figure hold_buffers [format "%d, %.1f um2, %.1f %% of the cell area" $holds $hold_area [expr {100.0 * $hold_area / $cell_area}]]
  close $::summary
}

report_stage start

# frozen: macros, registers and the clock tree keep their cells and places
set frozen {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend frozen $inst
  }
}
foreach cell [all_registers -cells] {
  lappend frozen [$block findInst [get_full_name $cell]]
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set_dont_touch [get_nets -quiet [quoted [$net getName]]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend frozen [$iterm getInst]
    }
  }
}
set frozen [lsort -unique $frozen]
set frozen_status {}
foreach inst $frozen {
  set_dont_touch [get_cells [quoted [$inst getName]]]
  lappend frozen_status [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
  }
}
puts "b_stepping: [llength $frozen] frozen instances"

# port buffers keep their masters, because the other level's constraints assume them. hold on a
# port path is then fixed on the buffer's input net instead.
proc port_buffers {} {
  set buffers {}
  foreach bterm [$::block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || ![regexp {^(BUF|HB)} [$master getName]]} continue
      lappend buffers [$iterm getInst]
    }
  }
  lsort -unique $buffers
}

set port_buffers [port_buffers]
foreach inst $port_buffers {
  set_dont_touch [get_cells [quoted [$inst getName]]]
}
puts "b_stepping: [llength $port_buffers] port buffers keep their masters"

# spare cells and their tie nets are left to the metal-only changes
set spares 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    set_dont_touch [get_cells [quoted [$inst getName]]]
    incr spares
  }
}
foreach net [$block getNets] {
  if {[string match spare_tie_lo_* [$net getName]]} {
    set_dont_touch [get_nets [quoted [$net getName]]]
  }
}
puts "b_stepping: $spares spare cells kept"

proc net_list {file names} {
  set channel [open $file w]
  puts $channel [join $names \n]
  close $channel
}

proc rerouted_nets {} {
  lmap name [dict keys $::rerouted] {
    if {[$::block findNet $name] eq "NULL"} continue
    set name
  }
}

proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
}

proc cell_state {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

set rerouted [dict create]
remove_fillers
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_LAYER)

# rounds of repair, placement, routing and extraction, until the extracted layout meets the
# b targets. a repair that lands just under a limit can read over it once routed.
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  set before_cells [dict create]
  foreach inst [$block getInsts] {
    dict set before_cells [$inst getName] [cell_state $inst]
  }
  set before_nets [dict create]
  foreach net [$block getNets] {
    dict set before_nets [$net getName] [net_pins $net]
  }

  global_route -start_incremental

  # an input whose own wire is long gets a buffer beside its pin. from outside, the pin would
  # carry that wire's load, and the view would give it the limit less what the wire adds.
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} continue
    set port [get_ports -quiet [quoted [$bterm getName]]]
    if {$port eq "" || [get_property $port slew_max] <= $::env(ECO_PORT_SLEW)} continue
    lassign [$bterm getFirstPinLocation] found x y
    insert_buffer -buffer_cell $::env(ECO_SLEW_BUFFER) -net [get_nets [quoted [$net getName]]] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name port_eco -net_name port_eco
  }

  # repair with the scan enable free, as in the flow. the plain hold repair also pads ends that
  # meet the margin narrowly, so it runs only where an end misses the margin, and then through
  # the tools hook, which repairs the missing ends alone.
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
  if {[worst_slack -max -corner slow] < 0} {
    repair_timing -setup -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_last_gasp
  }
  if {[worst_slack -min] < $::env(ECO_HOLD_MARGIN)} {
    unset_dont_use $::env(HOLD_CELLS)
    set ::env(HOLD_MARGIN) $::env(ECO_HOLD_MARGIN)
    source $::env(HOOK_HOLD_REPAIR)
    set_dont_use $::env(HOLD_CELLS)
  }
  set_case_analysis 0 [get_ports scan_en]

  # legal places for new, resized and moved cells only
  set unchanged {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before_cells $name]} continue
    if {[dict get $before_cells $name] ne [cell_state $inst]} continue
    $inst setPlacementStatus LOCKED
    lappend unchanged $inst
  }
  detailed_placement
  foreach inst $unchanged {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # nets whose pins changed or moved lose their wires
  set changed [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_cells $name] || [dict get $before_cells $name] ne [cell_state $inst]} {
      dict set changed $name 1
    }
  }
  set touched 0
  foreach net [$block getNets] {
    set name [$net getName]
    set dirty [expr {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
      if {[dict exists $changed [[$iterm getInst] getName]]} {
        set dirty 1
      }
    }
    if {!$dirty} continue
    incr touched
    if {[$net getSigType] in {SIGNAL CLOCK}} {
      dict set rerouted $name 1
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "b_stepping: round $round, [dict size $changed] cells new, resized or moved, $touched nets routed again"
  global_route -end_incremental -congestion_report_file $reports/congestion_$round.rpt
  detailed_route -output_drc $reports/route_drc_$round.rpt -bottom_routing_layer $::env(MIN_LAYER) \
    -top_routing_layer $::env(MAX_LAYER) -verbose 1

  # sign-off's parasitics again, with the extraction on the nets routed again so far. read_spef
  # replaces the nets that a file names and keeps the others (tests/cases/eco/spef_replace.tcl).
  # sign-off's file is read again because the repair's own estimates may have replaced nets.
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $results/6_final.spef
  net_list $reports/rerouted_$round.txt [rerouted_nets]
  puts [exec $::env(PYTHON) eco/spef_nets.py subset $results/6_final.spef --nets $reports/rerouted_$round.txt \
    --out $results/rerouted.spef]
  foreach corner $corners {
    read_spef -corner $corner $::env(ECO_PARASITICS)/[dict get $signoff_spef $corner].spef
    read_spef -corner $corner $results/rerouted.spef
  }
  unset_case_analysis [get_ports scan_en]
  set hold_slack [worst_slack -min]
  set slews [sta::max_slew_violation_count]
  set_case_analysis 0 [get_ports scan_en]
  puts "b_stepping: round $round ends with hold slack [format %.1f $hold_slack] ps and $slews slew violations"
  if {$touched == 0 || ($hold_slack >= $::env(ECO_HOLD_MARGIN) && $slews == 0)} break
}

# frozen cells back to their own placement status
foreach inst $frozen status $frozen_status {
  $inst setPlacementStatus $status
}

# fill, the layout and its checks
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# sign-off's parasitics of each corner with the nets routed again, for the views
net_list $reports/rerouted.txt [rerouted_nets]
file mkdir $results/parasitics
dict for {corner name} $signoff_spef {
  puts [exec $::env(PYTHON) eco/spef_nets.py merge $::env(ECO_PARASITICS)/$name.spef $results/6_final.spef \
    --nets $reports/rerouted.txt --out $results/parasitics/$name.spef]
}

write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells [concat $::env(TAP_CELL) $::env(FILL_CELLS)] $results/6_final.v
if {[llength $input_clock_pins] > 0} {
  unset_clock_uncertainty -hold $input_clock_pins
}
write_sdc $results/6_final.sdc

report_stage eco

# each endpoint's hold at FF, for the gap to sign-off's timing of the same layout
source eco/hold_endpoints.tcl
write_hold_endpoints $reports/hold_endpoints_fast.txt fast

# the b targets on sign-off's parasitics with the nets routed again, and the router's checker on the finished layout
set faults {}
drt::check_drc -output_file $reports/drc.rpt
set report [open $reports/drc.rpt]
set markers [regexp -all -line {^violation type:} [read $report]]
close $report
if {$markers > 0} {
  lappend faults "$markers markers of the router's checker in drc.rpt"
}
set antennas [check_antennas]
if {$antennas > 0} {
  lappend faults "$antennas antenna violations"
}
if {[worst_slack -max -corner slow] < 0} {
  lappend faults "setup slack [format %.1f [worst_slack -max -corner slow]] ps at the slow corner"
}
unset_case_analysis [get_ports scan_en]
foreach corner $corners {
  if {[worst_slack -min -corner $corner] < 0} {
    lappend faults "hold slack [format %.1f [worst_slack -min -corner $corner]] ps at the $corner corner"
  }
}
set_case_analysis 0 [get_ports scan_en]
if {[sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0} {
  lappend faults "[sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
}
foreach fault $faults {
  puts "b_stepping: $fault"
}
if {[llength $faults] > 0} {
  exit 1
}
