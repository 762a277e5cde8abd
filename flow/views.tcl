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

# mean clock arrival at the registers, which the top balances its branches against. the view
# gives only the earliest and the latest, and the mean of a tree lies well off their middle.
if {$::env(VIEW_MODE) eq "func"} {
  set sum 0.0
  set count 0
  foreach clock_pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $clock_pin] is_macro]} continue
    with_output_to_variable text [list report_arrival -digits 3 $clock_pin]
    if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} continue
    set sum [expr {$sum + ($early + $late) / 2}]
    incr count
  }
  set handle [open $::env(VIEWS_DIR)/$::env(VIEW_NAME)_clock.txt w]
  puts $handle [format "mean_arrival %.3f registers %d" [expr {$sum / $count}] $count]
  close $handle
}
