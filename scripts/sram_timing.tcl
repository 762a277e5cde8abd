set corners {slow fast}
read_db $::env(SRAM_DB)
define_corners {*}$corners
foreach corner $corners {
  set name [string toupper $corner]
  foreach lib [concat $::env(${name}_LIBS) $::env(MACRO_${name}_LIBS)] {
    read_liberty -corner $corner $lib
  }
  read_spef -corner $corner $::env(SRAM_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(SRAM_SDC)
set out [open $::env(SRAM_OUT) w]

set memories [get_cells -quiet -filter "is_memory == 1"]
set inputs [get_pins -quiet -of_objects $memories -filter "direction == input && is_clock == 0"]
set outputs [get_pins -quiet -of_objects $memories -filter "direction == output"]
if {[llength $inputs] == 0 || [llength $outputs] == 0} {
  puts $out "sram timing: FAIL, no SRAM pin in $::env(SRAM_DB)"
  close $out
  exit 1
}
puts $out [format "%d SRAMs, %d input and %d output pins, constraints %s" \
  [llength $memories] [llength $inputs] [llength $outputs] $::env(SRAM_SDC)]

# worst path into the SRAM pins (write) and out of them (read), at each corner
set missing 0
foreach corner $corners {
  foreach {check delay} {setup max hold min} {
    foreach {side option pins} [list write -to $inputs read -through $outputs] {
      set ends [find_timing_paths $option $pins -path_delay $delay -corner $corner -group_path_count 1]
      if {[llength $ends] == 0} {
        puts $out [format "%-6s %-6s %-6s no timed path" $corner $check $side]
        incr missing
        continue
      }
      set end [lindex $ends 0]
      puts $out [format "%-6s %-6s %-6s %8.1f ps  %s to %s" $corner $check $side [get_property $end slack] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
  }
}

# the detail of the worst write paths, with the SRAM's own setup and hold time
foreach {corner delay} {slow max fast min} {
  report_checks -to $inputs -path_delay $delay -corner $corner -format full_clock_expanded -digits 1 >> $::env(SRAM_PATHS)
}
close $out
if {$missing > 0} {
  exit 1
}
