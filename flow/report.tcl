set reports $::env(REPORTS_DIR)
set dbu [$block getDbUnitsPerMicron]

# timing at the slow corner
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/${stage}_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -digits 1 > $reports/${stage}_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_rules.txt
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]

# cells, area and threshold voltages; taps and macros apart
set cells 0
set cell_area 0.0
set taps 0
set tap_area 0.0
set macro_area 0.0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
    set tap_area [expr {$tap_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]

set summary [open $reports/${stage}_summary.txt w]
puts $summary [format "%-28s %s" level $::env(LEVEL)]
puts $summary [format "%-28s %d" cells $cells]
puts $summary [format "%-28s %.1f um2" cell_area $cell_area]
puts $summary [format "%-28s %d, %.1f um2" taps $taps $tap_area]
puts $summary [format "%-28s %.1f um2" macro_area $macro_area]
puts $summary [format "%-28s %.1f um2" core_area $core_area]
puts $summary [format "%-28s %.1f %%" utilization $utilization]
puts $summary [format "%-28s %.1f %% (%d cells)" slvt_share [expr {100.0 * $slvt / $cells}] $slvt]
puts $summary [format "%-28s %.1f ps" setup_wns $setup_wns]
puts $summary [format "%-28s %.1f ps" setup_tns $setup_tns]
puts $summary [format "%-28s %.1f ps" hold_wns $hold_wns]
close $summary

# congestion, from a global route that is not kept
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER)
utl::teeStringBegin
global_route -allow_congestion -verbose
set routing [utl::teeStringEnd]
set overflow unknown
set tightest unknown
regexp -line {^Total\s.*$} $routing overflow
regexp -line {Tightest area.*$} $routing tightest
set summary [open $reports/${stage}_summary.txt a]
puts $summary [format "%-28s %s" routing_demand [regsub -all {\s+} $overflow " "]]
puts $summary [format "%-28s %s" routing_tightest $tightest]
close $summary
