# one corner a session, so that each view gets that corner's clock-to-output
set corner $::env(VIEW_CORNER)
read_db $::env(RESULTS_DIR)/5_place.odb
foreach lib [concat $::env([string toupper $corner]_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name $::env(TOP)_$corner $::env(VIEWS_DIR)/$::env(TOP)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$::env(TOP).lef
}
