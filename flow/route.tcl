set checkpoint $::env(RESULTS_DIR)/6_1_cts.odb
set corners {slow fast}
set ::clock_tree_built 1
source flow/open.tcl
set reports $::env(REPORTS_DIR)

# layers
set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_LAYER)
set_global_routing_layer_adjustment $::env(MIN_LAYER)-$::env(MAX_LAYER) $::env(ROUTING_ADJUSTMENT)

# nets named in ROUTE_SPACED_NETS are routed at double spacing, for long nets whose drivers
# sit inside a partition and cannot be resized by this level
if {$::env(ROUTE_SPACED_NETS) ne ""} {
  create_ndr -name spaced -spacing *2
  set spaced 0
  foreach pattern $::env(ROUTE_SPACED_NETS) {
    foreach net [$block getNets] {
      if {![string match $pattern [$net getName]]} continue
      assign_ndr -ndr spaced -net [$net getName]
      incr spaced
    }
  }
  puts "route: $spaced nets at double spacing"
}

# global route
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing

# the port budgets count from the register whose clock arrival is nearest the mean, and
# sign-off picks it with the wires in place. the constraints were read before any wire was
# known, which chose another register and read the port paths up to 3 ps better than
# sign-off, so they are read again on each new set of wires.
read_sdc $::env(FUNC_SDC)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# repair on the global routes, as after the tree
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $::env(SLEW_MARGIN)
if {[worst_slack -max] < $::env(SETUP_MARGIN)} {
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
}
unset_dont_use $::env(HOLD_CELLS)
source $::env(HOOK_HOLD_REPAIR)
set_dont_use $::env(HOLD_CELLS)
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt

# detailed route
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $::env(MIN_LAYER) \
  -top_routing_layer $::env(MAX_LAYER) -verbose 1

# the constraints again, on the extracted wires
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/6_2_route_detailed.spef
foreach corner $corners {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_2_route_detailed.spef
}
read_sdc $::env(FUNC_SDC)

# repair on the extracted wires, with the scan enable free as before. signal slews are held
# to the limit of the B stepping here, since the hold cells that came after the slew repair
# drive some inputs, of the SRAMs above all, a little slower.
set_max_transition $::env(SLEW_LIMIT) [current_design]
unset_case_analysis [get_ports scan_en]
unset_dont_use $::env(HOLD_CELLS)
source $::env(HOOK_ROUTED_REPAIR)
set_dont_use $::env(HOLD_CELLS)
set_case_analysis 0 [get_ports scan_en]

# fill in every row. the fill cells have no metal but their supply rails, so they can
# go in after routing.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_2_route.odb
write_def $::env(RESULTS_DIR)/6_2_route.def
