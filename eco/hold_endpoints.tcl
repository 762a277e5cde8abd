# hold slack of every endpoint at one corner, in func and in shift with scan_en held high, one line
# an endpoint: mode, pin, slack in ps
proc write_hold_endpoints {file corner} {
  set channel [open $file w]
  foreach {mode scan_enable} {func 0 shift 1} {
    set_case_analysis $scan_enable [get_ports scan_en]
    set slacks [dict create]
    foreach end [find_timing_paths -path_delay min -corner $corner -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max 1e30] {
      set pin [get_full_name [get_property $end endpoint]]
      set slack [get_property $end slack]
      if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} {
        dict set slacks $pin $slack
      }
    }
    dict for {pin slack} $slacks {
      puts $channel [format "%s %s %.3f" $mode $pin $slack]
    }
  }
  set_case_analysis 0 [get_ports scan_en]
  close $channel
}
