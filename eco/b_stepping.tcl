# the routed database of the a stepping, with its parasitics
set start_dir $::env(START_DIR)
set eco_dir $::env(ECO_DIR)
set eco_reports $eco_dir/reports
file mkdir $eco_reports

read_db $start_dir/6_final.odb
set corners {slow fast}
define_corners {*}$corners
foreach corner $corners {
  set name [string toupper $corner]
  foreach lib [concat $::env(${name}_LIBS) $::env(MACRO_${name}_LIBS)] {
    read_liberty -corner $corner $lib
  }
}
foreach corner $corners {
  read_spef -corner $corner $start_dir/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_fill {inst} {
  foreach pattern $::env(FILL_CELLS) {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc figure {name value} {
  puts $::summary [format "%-28s %s" $name $value]
}

# figures against the b targets, written before and after the repair
proc report_stage {stage} {
  global block dbu eco_reports corners
  set ::summary [open $eco_reports/${stage}_summary.txt w]

  report_checks -path_delay min -group_path_count 10 -corner fast -digits 1 > $eco_reports/${stage}_hold_paths.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco_reports/${stage}_rules.txt
  figure setup_wns [format "%.1f ps" [worst_slack -max -corner slow]]
  figure setup_tns [format "%.1f ps" [total_negative_slack -max -corner slow]]
  foreach corner $corners {
    figure hold_wns_$corner [format "%.1f ps" [worst_slack -min -corner $corner]]
  }
  figure hold_violations [sta::endpoint_violation_count min]

  # scan shift paths, timed with the enable held high instead
  set_case_analysis 1 [get_ports scan_en]
  foreach corner $corners {
    figure hold_wns_${corner}_scan_en [format "%.1f ps" [worst_slack -min -corner $corner]]
  }
  figure hold_violations_scan_en [sta::endpoint_violation_count min]
  set_case_analysis 0 [get_ports scan_en]

  # worst transition on signal and clock nets
  set signal_slew 0.0
  set clock_slew 0.0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    foreach iterm [$net getITerms] {
      set name [string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]]
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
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
  set macros 0
  set cell_area 0.0
  set holds 0
  set hold_area 0.0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      incr macros
      continue
    }
    if {[$master getType] eq "CORE_WELLTAP" || [is_fill $inst]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
    if {[string match hold* [$inst getName]]} {
      incr holds
      set hold_area [expr {$hold_area + $area}]
    }
  }
  figure instances [expr {$cells + $macros}]
  figure cells $cells
  figure cell_area [format "%.1f um2" $cell_area]
  figure slvt_share [format "%.1f %% (%d cells)" [expr {100.0 * $slvt / $cells}] $slvt]
  figure hold_buffers [format "%d, %.1f um2, %.1f %% of the cell area" $holds $hold_area [expr {100.0 * $hold_area / $cell_area}]]
  close $::summary
}

report_stage start

# frozen: macros, flip-flops and the clock tree keep their cells and places
set frozen [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set frozen [$inst getName] [$inst getPlacementStatus]
  }
}
foreach cell [all_registers -cells] {
  set inst [$block findInst [get_full_name $cell]]
  dict set frozen [$inst getName] [$inst getPlacementStatus]
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set_dont_touch [get_nets -quiet [string map {[ \\[ ] \\]} [$net getName]]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      dict set frozen [$inst getName] [$inst getPlacementStatus]
    }
  }
}
dict for {name status} $frozen {
  set_dont_touch [get_cells [string map {[ \\[ ] \\]} $name]]
  if {$status eq "PLACED"} {
    [$block findInst $name] setPlacementStatus FIRM
  }
}
puts "b_stepping: [dict size $frozen] frozen instances"

proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
}

proc cell_state {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

remove_fillers
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_LAYER)

# rounds of repair, placement, routing and extraction, until the extracted layout meets
# the b targets. a repair that lands just under a limit can read over it once routed.
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  set before_cells [dict create]
  foreach inst [$block getInsts] {
    dict set before_cells [$inst getName] [cell_state $inst]
  }
  set before_nets [dict create]
  foreach net [$block getNets] {
    dict set before_nets [$net getName] [net_pins $net]
  }

  # repair with the scan enable free, as in the flow
  global_route -start_incremental
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
  unset_dont_use $::env(HOLD_CELLS)
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -hold_missed_only -skip_cell_moves
  set_dont_use $::env(HOLD_CELLS)
  set_case_analysis 0 [get_ports scan_en]

  # legal places for new and resized cells only
  set unchanged {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_cells $name]} continue
    if {[lindex [dict get $before_cells $name] 0] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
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
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "b_stepping: round $round, [dict size $changed] cells new, resized or moved, $touched nets routed again"
  global_route -end_incremental -congestion_report_file $eco_reports/congestion_$round.rpt
  detailed_route -output_drc $eco_reports/route_drc_$round.rpt -bottom_routing_layer $::env(MIN_LAYER) \
    -top_routing_layer $::env(MAX_LAYER) -verbose 1

  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $eco_dir/6_final.spef
  foreach corner $corners {
    read_spef -corner $corner $eco_dir/6_final.spef
  }
  unset_case_analysis [get_ports scan_en]
  set hold_slack [worst_slack -min]
  set slews [sta::max_slew_violation_count]
  set_case_analysis 0 [get_ports scan_en]
  puts "b_stepping: round $round ends with hold slack [format %.1f $hold_slack] ps and $slews slew violations"
  if {$hold_slack >= 0 && $slews == 0} break
}

# frozen cells back to their own placement status
dict for {name status} $frozen {
  [$block findInst $name] setPlacementStatus $status
}

# fill, the layout and its checks
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $eco_dir/6_final.odb
write_def $eco_dir/6_final.def
write_verilog -remove_cells [concat $::env(TAP_CELL) $::env(FILL_CELLS)] $eco_dir/6_final.v

drt::check_drc -output_file $eco_reports/drc.rpt

report_stage eco
