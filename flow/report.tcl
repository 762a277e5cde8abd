set reports $::env(REPORTS_DIR)
set dbu [$block getDbUnitsPerMicron]
set summary [open $reports/${stage}_summary.txt w]
proc figure {name value} {
  global summary
  puts $summary [format "%-28s %s" $name $value]
}

# timing, setup at the slow corner and hold at each
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/${stage}_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -digits 1 > $reports/${stage}_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_rules.txt
set scene {}
if {[llength $corners] > 1} {
  set scene [list -corner [lindex $corners 0]]
}
figure level $::env(LEVEL)
figure setup_wns [format "%.1f ps" [worst_slack -max {*}$scene]]
figure setup_tns [format "%.1f ps" [total_negative_slack -max {*}$scene]]
foreach corner $corners {
  if {[llength $corners] > 1} {
    set scene [list -corner $corner]
  }
  figure hold_wns_$corner [format "%.1f ps" [worst_slack -min {*}$scene]]
}

# cells, area and threshold voltages; taps, fill and macros apart
set cells 0
set cell_area 0.0
set hold_area 0.0
set holds 0
set taps 0
set tap_area 0.0
set fill_area 0.0
set macro_area 0.0
set slvt 0
set spares 0
set spare_area 0.0
set fill_patterns $::env(FILL_CELLS)
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set fill 0
  foreach pattern $fill_patterns {
    if {[string match $pattern [$master getName]]} {
      set fill 1
    }
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
    set tap_area [expr {$tap_area + $area}]
  } elseif {$fill} {
    set fill_area [expr {$fill_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
    if {[string match hold* [$inst getName]]} {
      incr holds
      set hold_area [expr {$hold_area + $area}]
    }
    if {[string match spare_* [$inst getName]]} {
      incr spares
      set spare_area [expr {$spare_area + $area}]
    }
  }
}
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
figure die [format "%.3f x %.3f um" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
figure cells $cells
figure cell_area [format "%.1f um2" $cell_area]
figure taps [format "%d, %.1f um2" $taps $tap_area]
figure macro_area [format "%.1f um2" $macro_area]
figure core_area [format "%.1f um2" $core_area]
figure utilization [format "%.1f %%" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
figure spares [format "%d, %.1f um2" $spares $spare_area]
figure utilization_no_spares [format "%.1f %%" [expr {100.0 * ($cell_area - $spare_area + $tap_area + $macro_area) / $core_area}]]
figure slvt_share [format "%.1f %% (%d cells)" [expr {100.0 * $slvt / $cells}] $slvt]
figure hold_buffers [format "%d, %.1f um2, %.1f %% of the cell area" $holds $hold_area [expr {100.0 * $hold_area / $cell_area}]]
if {$fill_area > 0} {
  figure fill_area [format "%.1f um2" $fill_area]
}

# worst transition on signal and clock nets, and clock arrival at the registers, once the
# clock nets are known from the tree
if {$stage ne "place"} {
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

  # clock arrival at the registers, late at the slow corner
  set arrivals {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[[[$block findInst [get_full_name [get_cells -of_objects $pin]]] getMaster] isBlock]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF"} {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals] > 0} {
    set arrivals [lsort -real $arrivals]
    figure clock_arrival [format "%.1f to %.1f ps" [lindex $arrivals 0] [lindex $arrivals end]]
    figure clock_spread [format "%.1f ps" [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
  }
}

# routing: demand from a global route that is not kept before the layout is routed, the
# markers that detailed routing left after it
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER)
if {$stage ne "final"} {
  utl::teeStringBegin
  global_route -allow_congestion -verbose
  set routing [utl::teeStringEnd]
  set overflow unknown
  set tightest unknown
  regexp -line {^Total\s.*$} $routing overflow
  regexp -line {Tightest area.*$} $routing tightest
  figure routing_demand [regsub -all {\s+} $overflow " "]
  figure routing_tightest $tightest
} else {
  figure router_violations $markers
  set length 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set length [expr {$length + [$wire getLength]}]
    }
  }
  figure wire_length [format "%.0f um" [expr {double($length) / $dbu}]]
}
close $summary
