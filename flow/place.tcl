set checkpoint $::env(RESULTS_DIR)/4_scan.odb
source flow/open.tcl

buffer_ports
if {$::env(KEEP_PORT_BUFFERS)} {
  source $::env(HOOK_PORT_BUFFERS)
}

# partitions: port cells beside their pins, fixed through global placement
if {$::env(PORT_CELL_DISTANCE) > 0} {
  source flow/port_cells.tcl
}

set options {}
if {$::env(PLACE_ROUTABILITY)} {
  lappend options -routability_driven
}
global_placement -timing_driven {*}$options -density $::env(PLACE_DENSITY)

# the partial blockages have kept room free in global placement. the detailed placer
# and the placement check take them for full ones, so they become soft from here on,
# which leaves the room to hold buffers and other later cells.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    $blockage setMaxDensity 0
    $blockage setSoft
  }
}

# the port cells stay where they stand, and the legalizer may now shift them
if {$::env(PORT_CELL_DISTANCE) > 0} {
  foreach inst $placed {
    $inst setPlacementStatus PLACED
  }
}

# spare cells likewise
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}

# case analysis holds scan_en in the functional mode, and repair passes over a
# constant net, so it is lifted while repair builds the scan_en buffer tree.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# a partition's scan_en gets a buffer at its pin, and the pin's net is kept from later repairs.
# hold buffers on that net would each add their wire to the load that the pin presents.
if {$::env(PORT_CELL_DISTANCE) > 0} {
  set scan_en_net [get_nets -of_objects [get_ports scan_en]]
  lassign [[$block findBTerm scan_en] getFirstPinLocation] found x y
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $scan_en_net \
    -location [list [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]] \
    -buffer_name scan_en_pin -net_name scan_en_pin
  set_dont_touch $scan_en_net
}

detailed_placement
check_placement -verbose

write_db $::env(RESULTS_DIR)/5_place.odb
write_def $::env(RESULTS_DIR)/5_place.def
write_verilog -remove_cells [list $::env(TAP_CELL)] $::env(RESULTS_DIR)/5_place.v

estimate_parasitics -placement
set stage place
source flow/report.tcl
