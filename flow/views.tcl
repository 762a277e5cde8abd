# one corner a session, so that each view gets that corner's clock-to-output
set corner $::env(VIEW_CORNER)
read_db $::env(RESULTS_DIR)/6_final.odb
set name [string toupper $corner]
foreach lib [concat $::env(${name}_LIBS) $::env(MACRO_${name}_LIBS)] {
  read_liberty $lib
}

# the routed wires, with the clock as built, and the constraints on them as in sign-off. the b
# stepping gives each corner its own file, named as sign-off names them.
if {[info exists ::env(VIEW_PARASITICS)]} {
  read_spef $::env(VIEW_PARASITICS)/[dict get {slow SS fast FF typical TT} $corner].spef
} else {
  read_spef $::env(RESULTS_DIR)/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

write_timing_model -library_name $::env(VIEW_NAME) $::env(VIEWS_DIR)/$::env(VIEW_NAME).lib
if {$corner eq "slow" && $::env(VIEW_MODE) eq "func"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$::env(TOP).lef
}
