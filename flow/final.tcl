set checkpoint $::env(RESULTS_DIR)/6_2_route.odb
set corners {slow fast}
set ::clock_tree_built 1
source flow/open.tcl
set results $::env(RESULTS_DIR)

# the layout as sign-off reads it, written ahead of extraction
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells [concat $::env(TAP_CELL) $::env(FILL_CELLS)] $results/6_final.v

# the router's checker once more on the finished layout, whose markers stop the flow
drt::check_drc -output_file $::env(REPORTS_DIR)/final_drc.rpt
set report [open $::env(REPORTS_DIR)/final_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $report]]
close $report
if {$markers > 0} {
  puts "final: $markers markers of the router's checker in final_drc.rpt"
  exit 1
}

# parasitics of the routed wires, read for each corner
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $results/6_final.spef
}

# the port budgets from the register nearest the mean clock arrival on these wires, as in
# sign-off. the constraints set variables of their own, results among them.
read_sdc $::env(FUNC_SDC)
set results $::env(RESULTS_DIR)
write_sdc $results/6_final.sdc

set stage final
source flow/report.tcl
