source scripts/flat_design.tcl

set results [open $::env(CHECK_RESULTS) w]
puts $results "unannotated [llength $flat_missing] [lrange $flat_missing 0 9]"

# mean clock arrival of the top's own registers and of each partition copy's
lassign [level_arrivals] arrivals stopped
puts $results "stopped $stopped"
set level_means {}
dict for {level values} $arrivals {
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  dict set level_means $level $mean
  puts $results [format "clock %s %s %d %.1f %.1f %.1f" $::env(FLAT_CORNERS) $level [llength $values] \
    [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

# slack of the whole engine, then the worst path through the pins of each partition
set boundary [get_pins [lmap partition $flat_partitions { string cat $partition /* }]]
set boundary_count $::env(FLAT_BOUNDARY_PATHS)
foreach {corner check side} {slow setup max slow hold min fast hold min} {
  if {$corner ni $::env(FLAT_CORNERS)} continue
  puts $results [format "slack %s %s %.1f %.1f" $corner $check \
    [worst_slack -$side -corner $corner] [total_negative_slack -$side -corner $corner]]
  report_checks -path_delay $side -corner $corner -group_path_count 3 -format full_clock_expanded -digits 1 \
    > $::env(FLAT_REPORTS)/${corner}_${check}.txt
  foreach partition $flat_partitions {
    set ends [find_timing_paths -through [get_pins $partition/*] -path_delay $side -corner $corner \
      -group_path_count 1]
    if {[llength $ends] == 0} {
      puts $results "crossing $corner $check $partition none"
      continue
    }
    set end [lindex $ends 0]
    puts $results [format "crossing %s %s %s %.1f %s %s" $corner $check $partition [get_property $end slack] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    report_checks -through [get_pins $partition/*] -path_delay $side -corner $corner -format full_clock_expanded \
      -digits 1 >> $::env(FLAT_REPORTS)/${corner}_${check}_crossing.txt
  }

  # worst paths through any partition pin, with the clock arrival at both registers. the launch
  # register is the pin after the startpoint on the path, which runs back through the clock tree.
  # a hold path launches on the early clock and captures on the late one, and setup the other way.
  # the path end gives its capture time in seconds.
  set ends [find_timing_paths -through $boundary -path_delay $side -corner $corner \
    -group_path_count $boundary_count -sort_by_slack]
  foreach end [lrange $ends 0 [expr {$boundary_count - 1}]] {
    set start [get_full_name [get_property $end startpoint]]
    set finish [get_full_name [get_property $end endpoint]]
    set pins [lmap pin [[$end path] pins] { get_full_name $pin }]
    set clock_pin $start
    if {[llength [get_ports -quiet $start]] == 0 && [get_property [get_pins $start] direction] ne "input"} {
      set clock_pin [lindex $pins [expr {[lsearch -exact $pins $start] + 1}]]
    }
    set launch -
    set launch_level port
    if {[llength [get_ports -quiet $start]] == 0} {
      set launch [format %.1f [get_property [get_pins $clock_pin] arrival_${side}_rise]]
      set launch_level [level_of $start]
    }
    set capture -
    set capture_level port
    if {[llength [get_ports -quiet $finish]] == 0} {
      set capture [format %.1f [expr {1e12 * ([$end target_clk_arrival] - [$end target_clk_time])}]]
      set capture_level [level_of $finish]
    }
    puts $results [format "boundary %s %s %.1f %s %s %s %s %s %s" $corner $check [get_property $end slack] \
      $launch_level $launch $capture_level $capture $start $finish]
  }
  report_checks -through $boundary -path_delay $side -corner $corner -group_path_count $boundary_count \
    -sort_by_slack -format full_clock_expanded -digits 1 > $::env(FLAT_REPORTS)/${corner}_${check}_boundary.txt
}
close $results
