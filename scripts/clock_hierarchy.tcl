source scripts/flat_design.tcl

# clock arrival at the registers of the top and of each partition copy, halfway between early and late.
# registers behind a clock gate that the constraints hold off have no arrival, and are counted apart.
set arrivals {}
set stopped 0
foreach pin [all_registers -clock_pins] {
  if {[[[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]] isBlock]} continue
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] ||
      abs($early) > 1e20 || abs($late) > 1e20} {
    incr stopped
    continue
  }
  set level top
  foreach partition $flat_partitions {
    if {[string match $partition/* [get_full_name $pin]]} {
      set level $partition
      break
    }
  }
  dict lappend arrivals $level [expr {($early + $late) / 2.0}]
}

set results [open $::env(CHECK_RESULTS) w]
puts $results "stopped $stopped"
dict for {level values} $arrivals {
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts $results [format "clock %s %d %.1f %.1f %.1f" $level [llength $values] [tcl::mathfunc::min {*}$values] $mean \
    [tcl::mathfunc::max {*}$values]]
}
close $results
