source scripts/flat_design.tcl

set results [open $::env(CHECK_RESULTS) w]
puts $results "unannotated [llength $flat_missing] [lrange $flat_missing 0 9]"

# slack of the whole engine, then the worst path through the pins of each partition
foreach {corner check side} {slow setup max slow hold min fast hold min} {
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
}
close $results
