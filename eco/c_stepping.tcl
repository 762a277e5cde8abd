# the routed b stepping, changed in metal only: the patch's gates are spare cells of the
# base layers, which keep their places, and only the nets that the patch touches are routed
set checkpoint $::env(B_DIR)/6_final.odb
set corners {slow fast}
set ::clock_tree_built 1
source flow/open.tcl

# the port budgets count from the register nearest the mean clock arrival on these wires, as in
# sign-off, so the parasitics come before the constraints
set signoff_spef [dict create slow SS fast FF]
foreach corner $corners {
  read_spef -corner $corner $::env(C_BASE_PARASITICS)/[dict get $signoff_spef $corner].spef
}
read_sdc $::env(FUNC_SDC)
set results $::env(C_DIR)
set reports $results/reports
file mkdir $reports
set dbu [$block getDbUnitsPerMicron]

proc quoted {name} {
  string map {[ \\[ ] \\]} $name
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# the spare kinds that can serve each function, with the pins that take each input and the
# output. an input pin left out stays on its tie, low, so an OAI21 with A2 tied is a NAND2,
# and two pins on one net make a NAND2 an inverter and an AO22 an OR2.
set spare_kinds {
  BUF   {{buf {{A}} Y} {xor2 {{A}} Y}}
  INV   {{inv {{A}} Y} {nand2 {{A B}} Y}}
  OAI21 {{oai21 {{A1} {A2} {B}} Y}}
  NAND2 {{nand2 {{A} {B}} Y} {oai21 {{A1} {B}} Y}}
  NOR2  {{nor2 {{A} {B}} Y}}
  XOR2  {{xor2 {{A} {B}} Y}}
  AOI21 {{aoi21 {{A1} {A2} {B}} Y}}
  AND2  {{mux2 {{A1} {A2}} Y}}
  OR2   {{mux2 {{A1 A2} {B1 B2}} Y}}
}

set reach [expr {$::env(SPARE_REACH) * $dbu}]

# free spares of each kind, by name
set free [dict create]
set spare_count [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_([a-z0-9]+)_[0-9]+_[0-9]+$} [$inst getName] -> kind]} continue
  dict lappend free $kind $inst
  dict incr spare_count $kind
}
if {[dict size $free] == 0} {
  error "the b database holds no spare cells"
}

# the free spare nearest to a point among the kinds that serve a function, taken from the free list.
# the function's own kind is taken when one is free within SPARE_REACH, so that the others are left
# for their own functions.
proc nearest_spare {choices point} {
  global free
  lassign $point x y
  set best ""
  foreach choice $choices {
    if {$best ne "" && $best_distance <= $::reach} break
    set kind [lindex $choice 0]
    if {![dict exists $free $kind]} continue
    foreach inst [dict get $free $kind] {
      lassign [center $inst] cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [list $inst $choice]
        set best_distance $distance
      }
    }
  }
  if {$best ne ""} {
    set kind [lindex $best 1 0]
    dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] [lindex $best 0]]
  }
  return $best
}

# a register of the b netlist by its name in the RTL, and the net on one of its pins
proc register {name} {
  global block
  foreach inst [$block getInsts] {
    set inst_name [string map {\\ ""} [$inst getName]]
    if {$inst_name eq $name || [string first "$name\$" $inst_name] == 0} {
      dict set ::registers [$inst getName] $inst
      return $inst
    }
  }
  error "no register $name in the b netlist"
}

proc register_net {name pin} {
  set inst [register $name]
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "$name/$pin has no net"
  }
  return [$net getName]
}

# the patch is described first and bound to spares afterwards. flops are bound at once, since
# their outputs are the nets of the scan chain that they already drive.
set gates {}
set moved_pins {}
set used {}
set touched_nets [dict create]

proc touch {net_name} {
  dict set ::touched_nets $net_name 1
}

# the spares and their tie nets are dont_touch, which a used spare and, for the moment of the
# change, its old net give up
proc connect_spare_pin {inst pin net_name} {
  global block
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch [$old getName]
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
  }
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
  touch $net_name
}

proc flop {name d_net point} {
  set inst [lindex [nearest_spare {{flop {{D}} QN}} $point] 0]
  if {$inst eq ""} {
    error "no spare flop left for $name"
  }
  lappend ::used [list $name flop $inst]
  set qn [[$inst findITerm QN] getNet]
  if {$qn eq "NULL"} {
    error "spare flop [$inst getName] drives no scan chain"
  }
  dict set ::flop_d $name [list $inst $d_net]
  touch [$qn getName]
  return [$qn getName]
}

# a gate goes near ::anchor when that is set, and otherwise near the pins that it connects to
set anchor ""
proc gate {name function args} {
  set output eco_$name
  lappend ::gates [list $name $function $args $output $::anchor]
  return $output
}

# existing pins that move from one net to another
proc move_pin {inst_name pin net_name} {
  lappend ::moved_pins [list $inst_name $pin $net_name]
}

# gates whose loads are far from the spare that serves them, if so, get a buffer near the loads
set far_repeated {}
proc repeat_if_far {name} {
  lappend ::far_repeated $name
}

set flop_d [dict create]
set registers [dict create]
set all_spares $free
source $::env(C_PATCH)

# a gate is placed at the nearest free spare of its kind to the middle of the pins that it
# connects to, as far as they are placed already
set located [dict create]
foreach {name entry} $flop_d {
  dict set located $name [center [lindex $entry 0]]
}
proc net_points {net_name} {
  global block located gates
  set points {}
  set net [$block findNet $net_name]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      lappend points [center [$iterm getInst]]
    }
  }
  foreach gate $gates {
    lassign $gate name function inputs output
    if {[dict exists $located $name] && ($output eq $net_name || $net_name in $inputs)} {
      lappend points [dict get $located $name]
    }
  }
  foreach moved $::moved_pins {
    lassign $moved inst_name pin target
    if {$target eq $net_name} {
      lappend points [center [$block findInst $inst_name]]
    }
  }
  return $points
}

foreach gate $gates {
  lassign $gate name function inputs output anchor
  set points {}
  foreach net_name [concat $inputs [list $output]] {
    lappend points {*}[net_points $net_name]
  }
  if {$anchor ne ""} {
    set points [list $anchor]
  }
  if {[llength $points] == 0} {
    error "gate $name connects to nothing placed"
  }
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set point [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  lassign [nearest_spare [dict get $spare_kinds $function] $point] inst choice
  if {$inst eq ""} {
    error "no spare left for $name ($function)"
  }
  lassign $choice kind pin_lists output_pin
  if {[llength $pin_lists] != [llength $inputs]} {
    error "gate $name ($function) has [llength $inputs] inputs"
  }
  foreach pins $pin_lists net_name $inputs {
    foreach pin $pins {
      connect_spare_pin $inst $pin $net_name
    }
  }
  connect_spare_pin $inst $output_pin $output
  dict set located $name [center $inst]
  lappend used [list $name $kind $inst]
}

# a gate that had to be taken far from where it was wanted drives its loads through a spare
# buffer there
foreach name $far_repeated {
  set gate [lsearch -inline -index 0 $gates $name]
  lassign $gate - function inputs output anchor
  lassign [dict get $located $name] x y
  lassign $anchor ax ay
  if {abs($x - $ax) + abs($y - $ay) <= $reach / 2} continue
  lassign [nearest_spare [dict get $spare_kinds BUF] $anchor] inst choice
  if {$inst eq ""} {
    error "no spare buffer left to repeat $name"
  }
  set repeated ${output}_near
  connect_spare_pin $inst [lindex $choice 1 0 0] $output
  connect_spare_pin $inst [lindex $choice 2] $repeated
  lappend used [list ${name}_near [lindex $choice 0] $inst]
  set moved_pins [lmap moved $moved_pins {
    lassign $moved inst_name pin net_name
    list $inst_name $pin [expr {$net_name eq $output ? $repeated : $net_name}]
  }]
}

foreach {name entry} $flop_d {
  lassign $entry inst d_net
  connect_spare_pin $inst D $d_net
}
foreach moved $moved_pins {
  lassign $moved inst_name pin net_name
  connect_spare_pin [$block findInst $inst_name] $pin $net_name
}

# spares used and left, with the distance of each from where it was wanted
set record [open $reports/spares_used.txt w]
foreach entry $used {
  lassign $entry name kind inst
  lassign [center $inst] x y
  puts $record [format "%-16s %-6s %-24s %8.3f %8.3f" $name $kind [$inst getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $record
set summary [open $reports/spares_summary.txt w]
foreach kind [lsort [dict keys $spare_count]] {
  set left [llength [dict get $free $kind]]
  puts $summary [format "%-6s %4d used %4d left of %4d" $kind \
    [expr {[dict get $spare_count $kind] - $left}] $left [dict get $spare_count $kind]]
}
close $summary

# the spares of each kind within reach of the registers that the change connects to, and how many
# of them it used
set used_names [lmap entry $used {[lindex $entry 2] getName}]
set near [open $reports/spares_near.txt w]
foreach kind [lsort [dict keys $all_spares]] {
  set count 0
  set taken 0
  foreach inst [dict get $all_spares $kind] {
    lassign [center $inst] x y
    foreach register [dict values $registers] {
      lassign [center $register] rx ry
      if {abs($x - $rx) + abs($y - $ry) <= $reach} {
        incr count
        if {[$inst getName] in $used_names} {
          incr taken
        }
        break
      }
    }
  }
  puts $near [format "%-6s %4d within %g um of the registers, %4d used, %4d left" $kind $count \
    $::env(SPARE_REACH) $taken [expr {$count - $taken}]]
}
close $near
puts "c_stepping: [llength $used] spares used, [dict size $touched_nets] nets routed again"

# routing of the touched nets alone
set wire_before 0
foreach net_name [dict keys $touched_nets] {
  set net [$block findNet $net_name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set wire_before [expr {$wire_before + [$wire getLength]}]
  }
}
global_route -start_incremental
foreach net_name [dict keys $touched_nets] {
  set wire [[$block findNet $net_name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $::env(MIN_LAYER) \
  -top_routing_layer $::env(MAX_LAYER) -verbose 1
set wire_after 0
set record [open $reports/nets_routed.txt w]
foreach net_name [lsort [dict keys $touched_nets]] {
  set wire [[$block findNet $net_name] getWire]
  set length [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
  set wire_after [expr {$wire_after + $length}]
  puts $record [format "%-48s %9.2f" $net_name [expr {double($length) / $dbu}]]
}
close $record
puts [format "c_stepping: touched nets %.1f um before, %.1f um after" \
  [expr {double($wire_before) / $dbu}] [expr {double($wire_after) / $dbu}]]

write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells [concat $::env(TAP_CELL) $::env(FILL_CELLS)] $results/6_final.v
write_sdc $results/6_final.sdc

# own extraction and the b targets
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/6_final.spef

# sign-off's parasitics of the b layout, with the touched nets from the own extraction, for the
# views and the timing below
set record [open $reports/rerouted.txt w]
# a tie net whose every spare was taken keeps its tie cell alone, with no wire to extract
foreach net_name [lsort [dict keys $touched_nets]] {
  set net [$block findNet $net_name]
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
    puts $record $net_name
  }
}
close $record
file mkdir $results/parasitics
foreach name {SS FF TT} {
  puts [exec $::env(PYTHON) eco/spef_nets.py merge $::env(C_BASE_PARASITICS)/$name.spef $results/6_final.spef \
    --nets $reports/rerouted.txt --out $results/parasitics/$name.spef]
}
foreach corner $corners {
  read_spef -corner $corner $results/parasitics/[dict get $signoff_spef $corner].spef
}
read_sdc $::env(FUNC_SDC)
set faults {}
report_checks -path_delay max -group_path_count 10 -corner slow -digits 1 > $reports/c_paths.txt
report_checks -path_delay min -group_path_count 10 -corner fast -digits 1 > $reports/c_hold_paths.txt
set patch_pins {}
foreach entry $used {
  lappend patch_pins {*}[get_pins -of_objects [get_cells [quoted [[lindex $entry 2] getName]]]]
}
report_checks -path_delay max -through [get_pins $patch_pins -filter "direction == output"] -corner slow \
  -digits 1 -group_path_count 5 > $reports/c_patch_paths.txt
report_checks -path_delay min -through [get_pins $patch_pins -filter "direction == output"] -corner fast \
  -digits 1 -group_path_count 5 > $reports/c_patch_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $reports/c_rules.txt
set summary [open $reports/c_summary.txt w]
puts $summary [format "setup_wns %.1f ps" [worst_slack -max -corner slow]]
foreach corner $corners {
  puts $summary [format "hold_wns_$corner %.1f ps" [worst_slack -min -corner $corner]]
}
puts $summary "slew_violations [sta::max_slew_violation_count]"
close $summary
drt::check_drc -output_file $reports/drc.rpt
set report [open $reports/drc.rpt]
set markers [regexp -all -line {^violation type:} [read $report]]
close $report
if {$markers > 0} {
  lappend faults "$markers markers of the router's checker in drc.rpt"
}
if {[worst_slack -max -corner slow] < 0} {
  lappend faults "setup slack [format %.1f [worst_slack -max -corner slow]] ps at the slow corner"
}
foreach corner $corners {
  if {[worst_slack -min -corner $corner] < 0} {
    lappend faults "hold slack [format %.1f [worst_slack -min -corner $corner]] ps at the $corner corner"
  }
}
if {[sta::max_slew_violation_count] > 0} {
  lappend faults "[sta::max_slew_violation_count] slew violations"
}
foreach fault $faults {
  puts "c_stepping: $fault"
}
if {[llength $faults] > 0} {
  exit 1
}
