read_db $::env(PARASITICS_DB)
foreach lib [concat $::env(SLOW_LIBS) $::env(PARASITICS_LIBS)] {
  read_liberty $lib
}

# a routed layout is extracted, and a placed one, for trials only, gets the estimate of its placement
if {$::env(PARASITICS) eq "extracted"} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(PARASITICS_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(PARASITICS_SPEF)
}
