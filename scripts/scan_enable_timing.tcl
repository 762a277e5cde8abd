set corners {slow fast}
read_db $::env(SCAN_ENABLE_DB)
define_corners {*}$corners
foreach corner $corners {
  set name [string toupper $corner]
  foreach lib [concat $::env(${name}_LIBS) $::env(SCAN_ENABLE_${name}_MACRO_LIBS)] {
    read_liberty -corner $corner $lib
  }
  read_spef -corner $corner $::env(SCAN_ENABLE_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(SCAN_ENABLE_SDC)
set out [open $::env(SCAN_ENABLE_OUT) w]

# scan enable pins of the flops and the clock gates
set flops [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"]
set gates [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ ICG*"] -filter "lib_pin_name == SE"]
if {[llength $flops] == 0} {
  puts $out "scan enable timing: FAIL, no scan flop in $::env(SCAN_ENABLE_DB)"
  close $out
  exit 1
}
puts $out [format "%d flop and %d clock gate pins, constraints %s" [llength $flops] [llength $gates] $::env(SCAN_ENABLE_SDC)]

# worst setup and hold from the port at each corner
set failed 0
foreach corner $corners {
  foreach {check delay} {setup max hold min} {
    foreach {kind pins} [list flops $flops gates $gates] {
      if {[llength $pins] == 0} continue
      set ends [find_timing_paths -from [get_ports scan_en] -to $pins -path_delay $delay -corner $corner \
        -group_path_count 1]
      if {[llength $ends] == 0} {
        puts $out [format "%-6s %-6s %-6s no timed path" $corner $check $kind]
        incr failed
        continue
      }
      set end [lindex $ends 0]
      set slack [get_property $end slack]
      puts $out [format "%-6s %-6s %-6s %8.1f ps  %s" $corner $check $kind $slack [get_full_name [get_property $end endpoint]]]
      if {$slack < 0} {
        incr failed
      }
    }
  }
}
close $out
exit [expr {$failed > 0}]
