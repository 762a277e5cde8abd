set top $::env(TOP)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set equivalence $::env(EQUIVALENCE_DIR)

set_thread_count $::env(THREADS)

# libraries
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
flow_source $::env(PLATFORM_DIR)/setRC.tcl

set_dont_use -quiet $::env(DONT_USE)
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# registers stay by name and polarity so that sign-off and eqcheck can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# hierarchy
if {$::env(SYNTH_KEEP) ne ""} {
  set_keep_hierarchy {*}$::env(SYNTH_KEEP)
}

# sources
set options [list -top $top -unit_per_file]
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend options -blackbox $box
}
read_rtl {*}$options {*}$::env(RTL_FILES)
link_design $top

read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(FUNC_SDC)

# instantiated clock gates stay even where the enable is constant
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates] > 0} {
  set_dont_touch $gates
  puts "clock gates kept: [llength $gates]"
}

# the stages guide the equivalence check
file mkdir $equivalence/in
file delete -force $equivalence/in/stages
synthesize -effort $::env(SYNTH_EFFORT) -stages $equivalence/in/stages

# netlist
write_netlist -flat -paths $results/1_synth.v
write_register_record -flat $reports/synth_registers.tsv

# reports
report_results > $reports/synth_results.txt
report_estimate -path_count 4 > $reports/synth_estimate.txt
report_cell_usage -flat > $reports/synth_cells.txt
report_design_area > $reports/synth_area.txt
report_checks -path_count 20 > $reports/synth_paths.txt
report_check_types -violators > $reports/synth_rules.txt
report_self_check > $reports/synth_self_check.txt
