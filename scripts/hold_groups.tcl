# hold cells of a routed level by the group of the path that each one serves, and the clock
# arrival at the registers of each group against the register that the port budgets count from.
# reads the routed database and its parasitics at one corner, with the func constraints and the
# scan enable free, as the flow repairs hold. a hold cell is one that repair_timing added for hold
# (named hold followed by a number); its group is that of the worst hold path through it.
set corner $::env(HOLD_GROUPS_CORNER)
read_db $::env(HOLD_GROUPS_DB)
set name [string toupper $corner]
foreach lib [concat $::env(${name}_LIBS) $::env(MACRO_${name}_LIBS)] {
  read_liberty $lib
}
read_spef $::env(HOLD_GROUPS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
unset_case_analysis [get_ports scan_en]
set block [ord::get_db_block]
set out [open $::env(HOLD_GROUPS_OUT) w]

# the group of a path, from its start and its end
proc group_of {start end} {
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  set end_cell ""
  if {[get_property $end is_port]} {
    return "outputs"
  }
  set end_cell [get_cells -of_objects $end]
  if {[get_property $end_cell is_hierarchical] == 0 && [get_property [get_lib_cells -of_objects $end_cell] is_macro]} {
    return "partition and SRAM inputs"
  }
  if {[string match */SI $end_name]} {
    return "scan shift"
  }
  if {[get_property $start is_port]} {
    if {[string match s_val_* $start_name] || [string match s_desc_* $start_name]} {
      return "stream inputs"
    }
    return "other inputs"
  }
  set start_cell [get_cells -of_objects $start]
  if {[get_property [get_lib_cells -of_objects $start_cell] is_macro]} {
    return "from partitions and SRAMs"
  }
  return "internal"
}

set groups {}
set total_area 0.0
foreach inst [$block getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / [$block getDbUnitsPerMicron] ** 2}]
  set total_area [expr {$total_area + $area}]
  set input ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set input [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  set group "no hold path"
  set paths [find_timing_paths -through $input -path_delay min -group_path_count 1]
  if {[llength $paths] > 0} {
    set path [lindex $paths 0]
    set group [group_of [get_property $path startpoint] [get_property $path endpoint]]
  }
  dict incr groups_count $group
  dict set groups $group [expr {[dict exists $groups $group] ? [dict get $groups $group] + $area : $area}]
}

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match *FILLER* [$master getName]] \
    || [string match *DECAP* [$master getName]]} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / [$block getDbUnitsPerMicron] ** 2}]
}

puts $out [format "hold cells at %s, %s: %d cells, %.1f um2 of %.1f um2 of standard cells (%.2f%%)" \
  [$block getName] $corner [tcl::mathop::+ {*}[dict values $groups_count]] $total_area $cell_area \
  [expr {100.0 * $total_area / $cell_area}]]
foreach group [lsort [dict keys $groups]] {
  puts $out [format "  %-28s %5d cells %8.1f um2 %6.2f%%" $group [dict get $groups_count $group] \
    [dict get $groups $group] [expr {100.0 * [dict get $groups $group] / $cell_area}]]
}

# clock arrival, midway between early and late, at the registers that capture each stream input, and
# at all registers, against the register that the port budgets count from
proc mid_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  if {[regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}
set reference [lindex [at_mean_arrival clk] end]
puts $out [format "budget reference register %s: %.1f ps" [get_full_name $reference] [mid_arrival $reference]]
set all {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_macro]} continue
  set at [mid_arrival $pin]
  if {$at ne ""} {
    lappend all $at
  }
}
puts $out [format "all registers of this level: %d, clock arrival %.1f to %.1f ps, mean %.1f ps" [llength $all] \
  [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]]
foreach port_group {s_val_t* s_desc_t*} {
  set arrivals {}
  set gated 0
  foreach end [get_fanout -from [get_ports $port_group] -endpoints_only -flat] {
    if {[get_property $end is_port]} continue
    set cell [get_cells -of_objects $end]
    if {[get_property [get_lib_cells -of_objects $cell] is_macro]} continue
    set clock_pin [get_pins -of_objects $cell -filter "is_clock == 1"]
    if {[llength $clock_pin] != 1} continue
    set at [mid_arrival $clock_pin]
    if {$at eq ""} continue
    lappend arrivals $at
  }
  if {[llength $arrivals] == 0} {
    error "no register captures $port_group"
  }
  puts $out [format "registers behind %s: %d, clock arrival %.1f to %.1f ps, mean %.1f ps" $port_group \
    [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
}
close $out
