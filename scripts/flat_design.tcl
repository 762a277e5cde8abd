# libraries of each corner
define_corners {*}$::env(FLAT_CORNERS)
foreach corner $::env(FLAT_CORNERS) {
  foreach lib [concat $::env([string toupper $corner]_LIBS) $::env(FLAT_MACRO_LIBS)] {
    read_liberty -corner $corner $lib
  }
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(FLAT_MACRO_LEFS)] {
  read_lef $lef
}

# the top with every partition as its own netlist
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design -hier $::env(FLAT_TOP)

# parasitics of each level, a partition's under each of its instances. a file given for one corner
# is read with that corner alone, and skipped where the session does not time it; "-" reads it for all.
set flat_partitions {}
foreach {instance corner spef} $::env(FLAT_PARASITICS) {
  if {$instance ne "-" && $instance ni $flat_partitions} {
    lappend flat_partitions $instance
  }
  if {$corner ne "-" && $corner ni $::env(FLAT_CORNERS)} continue
  set options [expr {$corner eq "-" ? {} : [list -corner $corner]}]
  if {$instance ne "-"} {
    lappend options -path $instance
  }
  read_spef {*}$options $spef
}

# every driver must have parasitics, but unread ports, open outputs and tie cells, whose nets never switch
utl::teeStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::teeStringEnd]
set flat_missing {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  if {[llength [get_ports -quiet $name]]} continue
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    if {[string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net] || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} continue
  }
  lappend flat_missing $name
}

# the top's constraints on the propagated tree
# the port budgets then count from the mean arrival over every register of the engine, the partitions' included,
# where sign-off of the top alone sees the top's own registers only
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# the SRAMs in the partitions have a typical view only, so their delays and their setup and hold times
# take 10%, as the partitions' own constraints give them
foreach memory {fakeram_256x64 fakeregfile_128x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$memory]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$memory]
  set_timing_derate -early 1.10 -cell_check [get_lib_cells */$memory]
  set_timing_derate -late 1.10 -cell_check [get_lib_cells */$memory]
}

# clock arrival at the registers of the top and of each partition copy, halfway between early and late,
# in a session of one corner. registers behind a clock gate that the constraints hold off have no arrival.
proc level_arrivals {} {
  set arrivals {}
  set stopped 0
  foreach pin [all_registers -clock_pins] {
    if {[[[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]] isBlock]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] ||
        abs($early) > 1e20 || abs($late) > 1e20} {
      incr stopped
      continue
    }
    dict lappend arrivals [level_of [get_full_name $pin]] [expr {($early + $late) / 2.0}]
  }
  list $arrivals $stopped
}

proc level_of {name} {
  foreach partition $::flat_partitions {
    if {[string match $partition/* $name]} {
      return $partition
    }
  }
  return top
}
