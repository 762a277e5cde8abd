set checkpoint $::env(RESULTS_DIR)/5_place.odb
set corners {slow fast}
source flow/open.tcl

# the platform's clock wire is an average of all layers, and the tree is routed on the upper ones
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# the tree builder would give the SRAMs a macro tree of their own, clocked well before the
# registers that talk to them. their clock pins leave the net here and join the register
# tree after it is built.
set memories [get_cells -quiet -filter "is_memory == 1"]
set memory_clocks {}
foreach memory $memories {
  set iterms {}
  foreach pin [get_pins -of_objects $memory -filter "is_clock == 1"] {
    set iterm [$block findITerm [get_full_name $pin]]
    lappend iterms $iterm
    $iterm disconnect
  }
  lappend memory_clocks $iterms
}

set dbu [$block getDbUnitsPerMicron]

# each partition gets a branch of its own: a buffer on the south edge of the core below its
# clock pin, and a wire of double width and spacing that runs north to the pin, on M7 where
# it crosses a partition. the tree builder leaves these nets alone and balances the registers
# of this level against the buffer, its wire and the insertion delay in the partition's view.
set branches {}
set partitions {}
set core [$block getCoreArea]
create_ndr -name clock_branch -width *2 -spacing *2
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [get_cells -quiet -filter "is_memory == 1" [$inst getName]] ne ""} continue
  set iterm [$inst findITerm clk]
  lassign [$iterm getAvgXY] - pin_x pin_y
  set location [list [expr {double($pin_x) / $dbu}] [expr {double([$core yMin]) / $dbu + 2.0}]]
  set buffer [insert_buffer -buffer_cell $::env(CTS_BRANCH_BUFFER) -load_pins [get_pins [$inst getName]/clk] \
    -location $location -buffer_name [$inst getName]_clock -net_name [$inst getName]_clock]
  set_dont_touch $buffer
  set net [[$block findITerm [$inst getName]/clk] getNet]
  assign_ndr -ndr clock_branch -net [$net getName]
  lappend branches [$net getName]
  lappend partitions $inst [$block findInst [get_full_name $buffer]]
}
if {[llength $branches] > 0} {
  detailed_placement
  set_cts_config -skip_nets $branches
}

# tree
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW) -apply_ndr half

# the clock gate above a clock net, found through the buffers of the tree
proc gate_above {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {[$inst findITerm CLK] ne "NULL"} {
      return $inst
    }
    set inputs [lmap iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set iterm
    }]
    if {[llength $inputs] != 1} break
    set net [[lindex $inputs 0] getNet]
  }
  return NULL
}

# the timing pin of an instance pin
proc timing_pin {iterm} {
  get_pins [string map {[ \\[ ] \\]} [string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]]]
}

# the tree builder can leave a long net unbuffered: at the top, a gate whose registers stand in
# two places, the west strip and the south margin, got a net of 240 um whose far ends reached 84 ps
# at the slow corner once routed, against the 80 ps limit on clock pins. a larger driver made it
# worse, since the wire's resistance sets that slew, and the platform's repair of long clock wires
# also cut the partitions' branches (run 013). with CTS_SPLIT_CLOCK_NETS, the loads of a net of this
# level's tree that the estimate puts over the tree's slew target go in groups of loads near each
# other, and each group gets a buffer halfway between the driver and the group's centre.
if {$::env(CTS_SPLIT_CLOCK_NETS)} {
  estimate_parasitics -placement
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [set driver [$net getFirstOutput]] eq "NULL" || [$net getName] in $branches} continue
    set far {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getInst] isDoNotTouch]} continue
      set pin [timing_pin $iterm]
      if {[get_property $pin slew_max] > $::env(CTS_MAX_SLEW)} {
        lappend far $iterm
      }
    }
    if {[llength $far] == 0} continue
    set groups {}
    foreach iterm $far {
      lassign [$iterm getAvgXY] - x y
      set placed 0
      for {set i 0} {$i < [llength $groups]} {incr i} {
        lassign [lindex $groups $i] gx gy members
        if {abs($gx - $x) + abs($gy - $y) <= 30.0 * $dbu} {
          lappend members $iterm
          set count [llength $members]
          lset groups $i [list [expr {($gx * ($count - 1) + $x) / $count}] [expr {($gy * ($count - 1) + $y) / $count}] $members]
          set placed 1
          break
        }
      }
      if {!$placed} {
        lappend groups [list $x $y [list $iterm]]
      }
    }
    lassign [$driver getAvgXY] - dx dy
    foreach group $groups {
      lassign $group gx gy members
      set location [list [expr {($dx + $gx) / 2.0 / $dbu}] [expr {($dy + $gy) / 2.0 / $dbu}]]
      insert_buffer -buffer_cell [lindex $::env(CTS_BUFFERS) end] -load_pins [lmap iterm $members {timing_pin $iterm}] \
        -location $location -buffer_name clock_split -net_name clock_split
      incr split
    }
    puts [format "cts: %s, %d loads over %s ps in %d groups, each behind a buffer of its own" [$net getName] \
      [llength $far] $::env(CTS_MAX_SLEW) [llength $groups]]
  }
  estimate_parasitics -placement
}

# each SRAM gets a clock buffer of its own beside its clock pin, because that pin loads a net
# like 50 registers do. the buffer is fed from the nearby net of the tree at which it clocks
# the SRAM a lead ahead of the earliest register that drives the SRAM. the 50 ps hold time of
# the SRAM then takes fewer buffers, and its read data leaves earlier, at the cost of setup on
# the short paths into it.
estimate_parasitics -placement
set free_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL" || [gate_above $net] ne "NULL"} continue
  lappend free_nets $net
}
set memory_lead $::env(CTS_MEMORY_LEAD)
set reach 30.0
set index 0
foreach memory $memories iterms $memory_clocks {
  set name [get_full_name $memory]
  set earliest 1e30
  foreach start [get_fanin -to [get_pins -of_objects $memory -filter "direction == input && is_clock == 0"] \
    -startpoints_only -flat] {
    if {![get_property $start is_register_clock]} continue
    set earliest [expr {min($earliest, [get_property $start arrival_max_rise])}]
  }

  # nets of the tree within reach of the clock pin, the nearest first
  lassign [[lindex $iterms 0] getAvgXY] - pin_x pin_y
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
  set limit [expr {max($reach, [lindex $nearby 0 0])}]

  # the buffer starts on the nearest, which gives its own delay
  set nearest [lindex $nearby 0 1]
  foreach iterm $iterms {
    $iterm connect $nearest
  }
  set box [[[lindex $iterms 0] getInst] getBBox]
  set side [expr {$pin_x > ([$box xMin] + [$box xMax]) / 2 ? 1 : -1}]
  set location [list [expr {double($pin_x) / $dbu + 2.0 * $side}] [expr {double($pin_y) / $dbu}]]
  set loads [lmap iterm $iterms {timing_pin $iterm}]
  set buffer [insert_buffer -buffer_cell [lindex $::env(CTS_BUFFERS) end] -load_pins $loads \
    -location $location -buffer_name memory_clock_$index -net_name memory_clock_$index]
  set buffer [$block findInst [get_full_name $buffer]]
  set input [lindex [lmap iterm [$buffer getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }] 0]
  estimate_parasitics -placement
  set delay [expr {[get_property [lindex $loads 0] arrival_max_rise] - [get_property [timing_pin $input] arrival_max_rise]}]

  # and moves to the net within reach that is nearest the aim
  set aim [expr {$earliest - $memory_lead - $delay}]
  set stage $nearest
  set miss 1e30
  foreach item $nearby {
    lassign $item gap net
    if {$gap > $limit} break
    set arrival [get_property [timing_pin [$net getFirstOutput]] arrival_max_rise]
    if {abs($arrival - $aim) < $miss} {
      set stage $net
      set miss [expr {abs($arrival - $aim)}]
    }
  }
  $input disconnect
  $input connect $stage
  estimate_parasitics -placement
  set lead [expr {$earliest - [get_property [lindex $loads 0] arrival_max_rise]}]
  puts [format "cts: %s from %s, %.1f ps ahead of its earliest register" $name [$stage getName] $lead]
  incr index
}

# a value of a Liberty table of one index
proc table_value {index row at} {
  for {set i 1} {$i < [llength $index] - 1 && $at > [lindex $index $i]} {incr i} {}
  set low [lindex $index [expr {$i - 1}]]
  set share [expr {($at - $low) / ([lindex $index $i] - $low)}]
  expr {[lindex $row [expr {$i - 1}]] + $share * ([lindex $row $i] - [lindex $row [expr {$i - 1}]])}
}

# middle of the early and the late clock arrival at a pin, at the slow corner alone
proc slow_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene [lindex $::corners 0] -digits 3 $pin]
  regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
  expr {($early + $late) / 2}
}

# middle clock arrival at the registers of a partition: at its clock pin, and behind it the
# middle of its earliest and its latest register, as its slow view gives them for that slew
proc partition_arrival {inst} {
  set pin [get_pins [$inst getName]/clk]
  set master [[$inst getMaster] getName]
  foreach file $::env(MACRO_SLOW_LIBS) {
    set handle [open $file]
    set text [read $handle]
    close $handle
    set cell [string first "cell (\"$master\")" $text]
    if {$cell < 0} continue
    set clock [string first {pin("clk")} $text $cell]
    set insertion 0.0
    foreach kind {min_clock_tree_path max_clock_tree_path} {
      set at [string first "timing_type : $kind" $text $clock]
      regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template row
      regexp [string cat {lu_table_template\(} $template {\)[^\}]*index_1\("([^"]*)"\)}] $text -> index
      set time [table_value [split $index ,] [split $row ,] [get_property $pin slew_max]]
      set insertion [expr {$insertion + $time / 2}]
    }
    return [expr {[slow_arrival $pin] + $insertion}]
  }
  error "no slow view of $master"
}

# balanced by the tree builder alone, the registers of this level came out 45 ps after those
# of the partitions in flat timing. each branch gets buffers ahead of it, one at a time, until
# its registers are no longer early. each buffer moves them by about 20 ps, so each branch
# then has two choices, its last buffer or not. balanced one at a time to the nearest, two
# partitions came out 20 ps apart in the estimate and 31 ps in flat timing (run 013), so the
# choices are made together, for the least spread of the middle arrivals of all levels.
if {[llength $partitions] > 0} {
  estimate_parasitics -placement
  set sum 0.0
  set count 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[[[$block findInst [get_full_name [get_cells -of_objects $pin]]] getMaster] isBlock]} continue
    set sum [expr {$sum + [slow_arrival $pin]}]
    incr count
  }
  set level_arrival [expr {$sum / $count}]
  set choices {}
  foreach {inst buffer} $partitions {
    set input [lindex [lmap term [$buffer getITerms] {
      if {![$term isInputSignal]} continue
      set term
    }] 0]
    lassign [$buffer getLocation] x y
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    unset_dont_touch [get_cells [$buffer getName]]
    set added 0
    set last {}
    set offsets [list [expr {[partition_arrival $inst] - $level_arrival}]]
    while {[lindex $offsets end] < 0} {
      set feed [$input getNet]
      set delay [insert_buffer -buffer_cell [lindex $::env(CTS_BUFFERS) 0] -load_pins [timing_pin $input] \
        -location $location -buffer_name [$inst getName]_clock_delay -net_name [$inst getName]_clock_delay]
      estimate_parasitics -placement
      incr added
      set last [list [$block findInst [get_full_name $delay]] $feed]
      set offsets [lrange [concat $offsets [expr {[partition_arrival $inst] - $level_arrival}]] end-1 end]
    }
    set_dont_touch [get_cells [$buffer getName]]
    lappend choices [list $inst $input $added $last $offsets]
  }

  # the choice of each branch, for the least spread, then the least largest offset
  set best ""
  for {set pick 0} {$pick < (1 << [llength $choices])} {incr pick} {
    set values {0.0}
    set index 0
    set usable 1
    foreach choice $choices {
      set offsets [lindex $choice 4]
      set drop [expr {($pick >> $index) & 1}]
      if {$drop && [llength $offsets] < 2} {
        set usable 0
      }
      lappend values [lindex $offsets [expr {$drop ? 0 : "end"}]]
      incr index
    }
    if {!$usable} continue
    set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
    set largest [tcl::mathfunc::max {*}[lmap value $values {expr {abs($value)}}]]
    if {$best eq "" || $spread < [lindex $best 1] - 1e-9 || \
        (abs($spread - [lindex $best 1]) < 1e-9 && $largest < [lindex $best 2])} {
      set best [list $pick $spread $largest]
    }
  }
  set index 0
  foreach choice $choices {
    lassign $choice inst input added last offsets
    if {([lindex $best 0] >> $index) & 1} {
      # the last buffer goes again
      lassign $last delay feed
      set buffer [[$input getInst] getName]
      unset_dont_touch [get_cells $buffer]
      set net [$input getNet]
      $input disconnect
      $input connect $feed
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $net
      set_dont_touch [get_cells $buffer]
      incr added -1
    }
    incr index
  }
  estimate_parasitics -placement
  foreach choice $choices {
    lassign $choice inst input
    set added 0
    set net [$input getNet]
    while {[string match *_clock_delay* [$net getName]]} {
      incr added
      set driver [[$net getFirstOutput] getInst]
      set net [[lindex [lmap term [$driver getITerms] {
        if {![$term isInputSignal]} continue
        set term
      }] 0] getNet]
    }
    puts [format "cts: %s, %d buffers ahead of its branch, its registers %.1f ps from those of this level" \
      [$inst getName] $added [expr {[partition_arrival $inst] - $level_arrival}]]
  }
}

estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_min_period

# timing repair with the port budgets of the built tree, at both corners
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement

# the scan enable is left free in repair, so that the shift paths get their hold buffers too.
# hold may also take the kit's delay cells, which give about twice the delay of a buffer for
# their area, although the platform bars their size for other uses.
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
