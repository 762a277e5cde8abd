set checkpoint $::env(RESULTS_DIR)/5_place.odb
set corners {slow fast}
source flow/open.tcl

proc pin {cell port} {
  get_pins -of_objects $cell -filter "name == $port"
}

proc driver {net} {
  get_pins -quiet -of_objects $net -filter "direction == output"
}

proc input_of {cell} {
  get_pins -of_objects $cell -filter "direction == input"
}

# the platform's clock wire is an average of all layers, and the tree is routed on the upper ones
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# srams off the clock net
# the tree builder would give the SRAMs a macro tree of their own, clocked well before the
# registers that talk to them, so their clock pins join the tree only after it is built
set memories [get_cells -quiet -filter "is_memory == 1"]
set memory_clocks {}
foreach memory $memories {
  set pins [get_pins -of_objects $memory -filter "is_clock == 1"]
  foreach clock_pin $pins {
    disconnect_pin [get_nets -of_objects $clock_pin] $clock_pin
  }
  lappend memory_clocks $pins
}

# partition branches
# each partition gets a buffer on the south edge of the core below its clock pin and a wire of
# double width and spacing up to the pin. the tree builder leaves these nets alone and balances
# the registers of this level against the buffer, its wire and the partition's insertion delay.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
create_ndr -name clock_branch -width *2 -spacing *2
set branches {}
set partitions {}
foreach partition [get_cells -quiet -filter "is_macro == 1 && is_memory == 0"] {
  set name [get_full_name $partition]
  set clock_pin [pin $partition clk]
  lassign [[$block findITerm $name/clk] getAvgXY] - x
  set location [list [expr {double($x) / $dbu}] [expr {double([$core yMin]) / $dbu + 2.0}]]
  set buffer [insert_buffer -buffer_cell $::env(CTS_BRANCH_BUFFER) -load_pins $clock_pin \
    -location $location -buffer_name ${name}_clock -net_name ${name}_clock]
  set_dont_touch $buffer
  set net [get_full_name [get_nets -of_objects $clock_pin]]
  assign_ndr -ndr clock_branch -net $net
  lappend branches $net
  lappend partitions $partition $buffer
}
if {[llength $branches] > 0} {
  detailed_placement
  set_cts_config -skip_nets $branches
}

# tree
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW) -apply_ndr half

# long clock nets
# the tree builder can leave a long net unbuffered, and a larger driver does not help, since
# the wire's resistance sets the slew. with CTS_SPLIT_CLOCK_NETS the far loads of such a net go
# in groups within 30 um of each other, each behind a buffer halfway from the driver.
if {$::env(CTS_SPLIT_CLOCK_NETS)} {
  estimate_parasitics -placement
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [set source [$net getFirstOutput]] eq "NULL" || [$net getName] in $branches} continue
    set far {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getInst] isDoNotTouch]} continue
      if {[get_property [sta::db_to_sta_pin $iterm] slew_max] > $::env(CTS_MAX_SLEW)} {
        lappend far $iterm
      }
    }
    if {[llength $far] == 0} continue
    set groups {}
    foreach iterm $far {
      lassign [$iterm getAvgXY] - x y
      set placed 0
      for {set i 0} {$i < [llength $groups]} {incr i} {
        lassign [lindex $groups $i] group_x group_y members
        if {abs($group_x - $x) + abs($group_y - $y) <= 30.0 * $dbu} {
          lappend members $iterm
          set count [llength $members]
          lset groups $i [list [expr {($group_x * ($count - 1) + $x) / $count}] \
            [expr {($group_y * ($count - 1) + $y) / $count}] $members]
          set placed 1
          break
        }
      }
      if {!$placed} {
        lappend groups [list $x $y [list $iterm]]
      }
    }
    lassign [$source getAvgXY] - source_x source_y
    foreach group $groups {
      lassign $group group_x group_y members
      set location [list [expr {($source_x + $group_x) / 2.0 / $dbu}] [expr {($source_y + $group_y) / 2.0 / $dbu}]]
      insert_buffer -buffer_cell [lindex $::env(CTS_BUFFERS) end] -load_pins [lmap iterm $members {sta::db_to_sta_pin $iterm}] \
        -location $location -buffer_name clock_split -net_name clock_split
    }
    puts [format "cts: %s, %d loads over %s ps in %d groups, each behind a buffer of its own" [$net getName] \
      [llength $far] $::env(CTS_MAX_SLEW) [llength $groups]]
  }
  estimate_parasitics -placement
}

# sram clock buffers
# each SRAM gets a buffer beside its clock pin, since that pin loads a net like 50 registers do.
# the buffer is fed from the nearby net of the tree that clocks the SRAM CTS_MEMORY_LEAD ahead of
# the earliest register that drives it. its 50 ps hold time then takes fewer buffers, and its
# read data leaves earlier, at the cost of setup on the short paths into it.
proc gate_above {net} {
  while {[set output [driver $net]] ne ""} {
    set cell [get_cells -of_objects $output]
    if {[pin $cell CLK] ne ""} {
      return $cell
    }
    set inputs [lmap input [input_of $cell] {
      if {[get_nets -quiet -of_objects $input] eq ""} continue
      set input
    }]
    if {[llength $inputs] != 1} break
    set net [get_nets -of_objects [lindex $inputs 0]]
  }
  return ""
}

estimate_parasitics -placement
set free_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL" || [gate_above [get_nets [$net getName]]] ne ""} continue
  lappend free_nets $net
}
set index 0
foreach memory $memories pins $memory_clocks {
  set earliest 1e30
  foreach start [get_fanin -to [get_pins -of_objects $memory -filter "direction == input && is_clock == 0"] \
    -startpoints_only -flat] {
    if {[get_property $start is_register_clock]} {
      set earliest [expr {min($earliest, [get_property $start arrival_max_rise])}]
    }
  }

  # nets in reach, nearest first
  set clock_iterm [$block findITerm [get_full_name [lindex $pins 0]]]
  lassign [$clock_iterm getAvgXY] - pin_x pin_y
  set nearby {}
  foreach net $free_nets {
    set gap 1e30
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] - x y
      set gap [expr {min($gap, abs($x - $pin_x) + abs($y - $pin_y))}]
    }
    lappend nearby [list [expr {double($gap) / $dbu}] $net]
  }
  set nearby [lsort -real -index 0 $nearby]
  set reach [expr {max(30.0, [lindex $nearby 0 0])}]

  # buffer on the nearest net
  set nearest [lindex $nearby 0 1]
  foreach clock_pin $pins {
    connect_pin [$nearest getName] $clock_pin
  }
  set box [[$clock_iterm getInst] getBBox]
  set side [expr {$pin_x > ([$box xMin] + [$box xMax]) / 2 ? 1 : -1}]
  set location [list [expr {double($pin_x) / $dbu + 2.0 * $side}] [expr {double($pin_y) / $dbu}]]
  set buffer [insert_buffer -buffer_cell [lindex $::env(CTS_BUFFERS) end] -load_pins $pins \
    -location $location -buffer_name memory_clock_$index -net_name memory_clock_$index]
  set input [input_of $buffer]
  estimate_parasitics -placement
  set delay [expr {[get_property [lindex $pins 0] arrival_max_rise] - [get_property $input arrival_max_rise]}]

  # move to the net nearest the aim
  set aim [expr {$earliest - $::env(CTS_MEMORY_LEAD) - $delay}]
  set stage $nearest
  set miss 1e30
  foreach item $nearby {
    lassign $item gap net
    if {$gap > $reach} break
    set arrival [get_property [driver [get_nets [$net getName]]] arrival_max_rise]
    if {abs($arrival - $aim) < $miss} {
      set stage $net
      set miss [expr {abs($arrival - $aim)}]
    }
  }
  disconnect_pin [get_nets -of_objects $input] $input
  connect_pin [$stage getName] $input
  estimate_parasitics -placement
  set lead [expr {$earliest - [get_property [lindex $pins 0] arrival_max_rise]}]
  puts [format "cts: %s from %s, %.1f ps ahead of its earliest register" [get_full_name $memory] [$stage getName] $lead]
  incr index
}

# middle of the early and late clock arrival at a pin, at one corner
proc corner_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
  expr {($early + $late) / 2}
}

# linear lookup in a one-index Liberty table
proc table_value {index row at} {
  for {set i 1} {$i < [llength $index] - 1 && $at > [lindex $index $i]} {incr i} {}
  set low [lindex $index [expr {$i - 1}]]
  set share [expr {($at - $low) / ([lindex $index $i] - $low)}]
  expr {[lindex $row [expr {$i - 1}]] + $share * ([lindex $row $i] - [lindex $row [expr {$i - 1}]])}
}

# mean clock arrival at the registers of a partition, at one corner
# the timer adds a block's own clock tree delay only to the clock's extremes
# (report_clock_latency -include_internal_latency). the view's shortest and longest path give
# the change with the slew on the clock pin, and the mean at an ideal clock edge comes with the
# view (<view>_clock.txt).
proc partition_arrival {partition corner} {
  set clock_pin [pin $partition clk]
  set master [get_property $partition ref_name]
  foreach file $::env(MACRO_[string toupper $corner]_LIBS) {
    set handle [open $file]
    set text [read $handle]
    close $handle
    set cell [string first "cell (\"$master\")" $text]
    if {$cell < 0} continue
    set clock [string first {pin("clk")} $text $cell]
    set slew [corner_slew $clock_pin $corner]
    set change 0.0
    foreach kind {min_clock_tree_path max_clock_tree_path} {
      set at [string first "timing_type : $kind" $text $clock]
      regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template row
      regexp [string cat {lu_table_template\(} $template {\)[^\}]*index_1\("([^"]*)"\)}] $text -> index
      set index [split $index ,]
      set row [split $row ,]
      set change [expr {$change + ([table_value $index $row $slew] - [table_value $index $row 0.0]) / 2}]
    }
    set handle [open [file rootname $file]_clock.txt]
    set mean [lindex [read $handle] 1]
    close $handle
    return [expr {[corner_arrival $clock_pin $corner] + $mean + $change}]
  }
  error "no $corner view of $master"
}

proc corner_slew {pin corner} {
  with_output_to_variable text [list report_slews -scene $corner $pin]
  regexp {\^ [-0-9.]+:([-0-9.]+)} $text -> slew
  return $slew
}

# offsets of a partition's registers from those of this level, at each corner
proc partition_offsets {partition level_arrivals} {
  lmap corner $::corners level_arrival $level_arrivals {
    expr {[partition_arrival $partition $corner] - $level_arrival}
  }
}

# a delay buffer ahead of a branch, and its removal
proc add_delay {partition input location cell index} {
  set name [get_full_name $partition]_clock_delay_$index
  set feed [get_nets -of_objects $input]
  set delay [insert_buffer -buffer_cell $cell -load_pins $input -location $location \
    -buffer_name $name -net_name $name]
  estimate_parasitics -placement
  list $delay $feed
}

proc drop_delay {input item} {
  lassign $item delay feed
  set net [get_nets -of_objects $input]
  disconnect_pin $net $input
  connect_pin $feed $input
  delete_instance $delay
  delete_net $net
  estimate_parasitics -placement
}

# the cell of a delay buffer
proc delay_cell {item cell} {
  replace_cell [lindex $item 0] [get_lib_cells */$cell]
  estimate_parasitics -placement
}

# mean arrival at the registers of this level, at each corner
proc level_means {} {
  lmap corner $::corners {
    set sum 0.0
    set count 0
    foreach clock_pin [all_registers -edge_triggered -clock_pins] {
      if {[get_property [get_cells -of_objects $clock_pin] is_macro]} continue
      set sum [expr {$sum + [corner_arrival $clock_pin $corner]}]
      incr count
    }
    expr {$sum / $count}
  }
}

# every combination of candidates, for the least spread at the worse corner, then the smaller
# largest offset
proc choose_delays {branches} {
  set combinations {{}}
  foreach branch $branches {
    set size [llength [lindex $branch 5]]
    set combinations [concat {*}[lmap combination $combinations {
      set extended {}
      for {set i 0} {$i < $size} {incr i} {
        lappend extended [concat $combination $i]
      }
      set extended
    }]]
  }
  set best ""
  foreach combination $combinations {
    set worst 0.0
    set largest 0.0
    for {set index 0} {$index < [llength $::corners]} {incr index} {
      set values {0.0}
      for {set branch 0} {$branch < [llength $branches]} {incr branch} {
        set value [lindex $branches $branch 5 [lindex $combination $branch] 2 $index]
        lappend values $value
      }
      set worst [expr {max($worst, [tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values])}]
      foreach value $values {
        set largest [expr {max($largest, abs($value))}]
      }
    }
    if {$best eq "" || $worst < [lindex $best 1] - 1e-9 || \
        (abs($worst - [lindex $best 1]) < 1e-9 && $largest < [lindex $best 2] - 1e-9)} {
      set best [list $combination $worst $largest]
    }
  }
  return $best
}

# the chains of the picked candidates. each branch keeps its chain in the list, updated here.
proc build_delays {branches picks} {
  upvar branches_chosen chosen
  set updated {}
  foreach branch $branches pick $picks {
    lassign $branch partition buffer input location delays candidates
    lassign [lindex $candidates $pick] count cell
    while {[llength $delays] > $count} {
      drop_delay $input [lindex $delays end]
      set delays [lrange $delays 0 end-1]
    }
    while {[llength $delays] < $count} {
      lappend delays [add_delay $partition $input $location [lindex $::env(CTS_BUFFERS) 0] [llength $delays]]
    }
    if {$count > 0} {
      delay_cell [lindex $delays end] $cell
    }
    lappend updated [lreplace $branch 4 4 $delays]
  }
  set chosen $updated
}

# partition delay buffers
# the levels' mean arrivals move apart between the corners, because the branches and the
# partitions' trees hold different shares of wire delay, which does not scale with the cells.
# each branch gets buffers of about 20 ps ahead of it, one at a time, until its registers are no
# longer early against those of this level at either corner. that count, one more and one less,
# each with its last buffer in any of CTS_DELAY_CELLS, are the candidates, and the candidates of
# all branches are chosen together for the least spread of the levels' means at the worse corner.
if {[llength $partitions] > 0} {
  estimate_parasitics -placement
  set level_arrivals [level_means]

  set base_cell [lindex $::env(CTS_BUFFERS) 0]
  set branches_chosen {}
  foreach {partition buffer} $partitions {
    set input [input_of $buffer]
    lassign [[sta::sta_to_db_inst $buffer] getLocation] x y
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    unset_dont_touch $buffer
    set delays {}
    while {[tcl::mathfunc::min {*}[partition_offsets $partition $level_arrivals]] < 0 && [llength $delays] < 8} {
      lappend delays [add_delay $partition $input $location $base_cell [llength $delays]]
    }

    # candidates: one buffer more or less than that, each with its last cell, and the offsets
    # at each corner
    set candidates {}
    set most [expr {[llength $delays] + 1}]
    lappend delays [add_delay $partition $input $location $base_cell [llength $delays]]
    for {set count $most} {$count >= max(0, $most - 2)} {incr count -1} {
      while {[llength $delays] > $count} {
        drop_delay $input [lindex $delays end]
        set delays [lrange $delays 0 end-1]
      }
      if {$count == 0} {
        lappend candidates [list 0 {} [partition_offsets $partition $level_arrivals]]
        continue
      }
      foreach cell $::env(CTS_DELAY_CELLS) {
        delay_cell [lindex $delays end] $cell
        lappend candidates [list $count $cell [partition_offsets $partition $level_arrivals]]
      }
    }
    lappend branches_chosen [list $partition $buffer $input $location $delays $candidates]
  }

  # joint choice on the placement's estimate of the wires. a correction from a global route's
  # estimate was tried and left the partitions about 20 ps late on the routed top.
  set best [choose_delays $branches_chosen]
  build_delays $branches_chosen [lindex $best 0]
  foreach branch $branches_chosen pick [lindex $best 0] {
    lassign $branch partition buffer
    lassign [lindex $branch 5 $pick] count cell
    set_dont_touch $buffer
    set offsets [partition_offsets $partition $level_arrivals]
    puts [format "cts: %s, %d buffers ahead of its branch%s, its registers %s ps from those of this level" \
      [get_full_name $partition] $count [expr {$count > 0 ? ", the last $cell" : ""}] \
      [join [lmap corner $corners offset $offsets {format "%+.1f (%s)" $offset $corner}] ", "]]
  }
  puts [format "cts: the levels' mean arrivals lie %.1f ps apart at the worse corner" [lindex $best 1]]
}

estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_min_period

# repair
# port budgets follow the built tree, at both corners
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement

# scan_en is left free in repair, so that the shift paths get their hold buffers too. hold may
# also take the kit's delay cells, which give about twice the delay of a buffer for their area,
# although the platform bars them elsewhere.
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
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_cts.odb
write_def $::env(RESULTS_DIR)/6_1_cts.def

estimate_parasitics -placement
set stage cts
source flow/report.tcl
