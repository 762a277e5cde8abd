# layout, from a database or, for the cases, from a DEF
set layout $::env(TARGETS_LAYOUT)
if {[file extension $layout] eq ".def"} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_def $layout
} else {
  read_db $layout
}
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# areas by kind. fillers and decaps are left out, and taps count towards utilization only, as in the floorplan.
# hold buffers are the cells that repair_timing adds for hold, which it names hold followed by a number.
set cells 0
set cell_area 0.0
set slvt 0
set hold_buffers 0
set hold_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  switch [$master getType] {
    CORE_WELLTAP {
      set tap_area [expr {$tap_area + $area}]
      continue
    }
    CORE_SPACER - CORE_ANTENNACELL {
      continue
    }
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    incr hold_buffers
    set hold_area [expr {$hold_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# the constraints read below set variables of their own, so the figures wait in a list
set figures {}

# at a level with partitions (TARGETS_STRIPS = 1), the placement density of its own rows in each strip: the west strip
# left of the partitions, the east strip right of them and the south margin below them, each over
# the full core height or width that it spans. cells and taps count by their centre, as above.
set blocks [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  $inst getBBox
}]
if {[info exists ::env(TARGETS_STRIPS)] && $::env(TARGETS_STRIPS)} {
  if {[llength $blocks] == 0} {
    error "no partitions beside which to find the strips"
  }
  set part_lx [tcl::mathfunc::min {*}[lmap box $blocks {$box xMin}]]
  set part_ux [tcl::mathfunc::max {*}[lmap box $blocks {$box xMax}]]
  set part_ly [tcl::mathfunc::min {*}[lmap box $blocks {$box yMin}]]
  set core [$block getCoreArea]
  set strips [dict create \
    west [list [$core xMin] [$core yMin] $part_lx [$core yMax]] \
    east [list $part_ux [$core yMin] [$core xMax] [$core yMax]] \
    south [list $part_lx [$core yMin] $part_ux $part_ly]]
  dict for {strip box} $strips {
    lassign $box lx ly ux uy
    set rows 0.0
    foreach row [$block getRows] {
      set rbox [$row getBBox]
      set dx [expr {min([$rbox xMax], $ux) - max([$rbox xMin], $lx)}]
      set dy [expr {min([$rbox yMax], $uy) - max([$rbox yMin], $ly)}]
      if {$dx > 0 && $dy > 0} {
        set rows [expr {$rows + double($dx) * $dy / $dbu / $dbu}]
      }
    }
    set used 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
      set ibox [$inst getBBox]
      set x [expr {([$ibox xMin] + [$ibox xMax]) / 2}]
      set y [expr {([$ibox yMin] + [$ibox yMax]) / 2}]
      if {$x < $lx || $x >= $ux || $y < $ly || $y >= $uy} continue
      set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    if {$rows <= 0} {
      error "no rows in the $strip strip"
    }
    lappend figures [format "strip %s %.2f %.1f %.1f" $strip [expr {100.0 * $used / $rows}] $used $rows]
  }
}
lappend figures [format "utilization %.2f %.1f %.1f %.1f %.1f" \
  [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}] $cell_area $tap_area $macro_area $core_area]
lappend figures [format "slvt %.2f %d %d" [expr {100.0 * $slvt / $cells}] $slvt $cells]
lappend figures [format "hold_buffers %.2f %d %.1f %.1f" [expr {100.0 * $hold_area / $cell_area}] $hold_buffers \
  $hold_area $cell_area]

# clock arrival at the level's own registers on the propagated tree, at the slow corner
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(TARGETS_SPEF)

set latencies {}
set macro_latencies {}
set stopped 0
foreach pin [all_registers -clock_pins] {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] ||
      abs($early) > 1e20 || abs($late) > 1e20} {
    incr stopped
    continue
  }
  set latency [expr {($early + $late) / 2.0}]
  if {[[[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]] isBlock]} {
    lappend macro_latencies $latency
  } else {
    lappend latencies $latency
  }
}
proc spread {values} {
  if {[llength $values] == 0} {
    return "0 0 0 0"
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  format "%d %.1f %.1f %.1f" [llength $values] [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]
}
lappend figures "clock registers [spread $latencies]"
lappend figures "clock macros [spread $macro_latencies]"
lappend figures "clock stopped $stopped"

set results [open $::env(CHECK_RESULTS) w]
puts $results [join $figures "\n"]
close $results
