source scripts/flat_design.tcl

lassign [level_arrivals] arrivals stopped
set results [open $::env(CHECK_RESULTS) w]
puts $results "stopped $stopped"
dict for {level values} $arrivals {
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts $results [format "clock %s %d %.1f %.1f %.1f" $level [llength $values] [tcl::mathfunc::min {*}$values] $mean \
    [tcl::mathfunc::max {*}$values]]
}
close $results
