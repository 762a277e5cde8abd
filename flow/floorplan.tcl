set checkpoint ""
source flow/open.tcl

set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# cell area as it will be after the scan swap, and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [$db findMaster [regsub {^DFFHQN(x[0-9])} [$master getName] {SDFH\1}]]
  if {$twin ne "NULL"} {
    set master $twin
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set tap_master [$db findMaster $::env(TAP_CELL)]
set tap_area [expr {double([$tap_master getWidth]) * [$tap_master getHeight] / $dbu / $dbu}]
set row_height [expr {double([$tap_master getHeight]) / $dbu}]
set utilization $::env(UTILIZATION)

# sizes are snapped to 2.16 um in y, which is a whole number of rows (0.27 um) and of
# M4 tracks (0.048 um), and to 0.432 um in x, a whole number of sites and M3 to M5 tracks.
set grid_x 0.432
set grid_y 2.16
set margin 1.08

proc snap {value grid} {
  expr {ceil($value / $grid - 1e-9) * $grid}
}

proc snap_down {value grid} {
  expr {floor($value / $grid + 1e-9) * $grid}
}

# placement adds port buffers and repair buffers to the synthesized area, so a core is sized
# for the cells as they stand after placement. both partitions were first sized with 10%, and a
# level keeps that unless its placement then leaves the floorplan check's band of 68% to 76%.
# the reduce filled 67.5% with it, so it takes the 7% that its placement adds. the lane's placement
# adds 14% but fills 70.7% with 10%, and its measured figure would widen it from 92.88 to 94.176 um.
set placement_growth [expr {$::env(LEVEL) eq "spmv_reduce" ? 1.07 : 1.10}]

proc core_width_for {height} {
  global cell_area macro_area tap_area utilization row_height grid_x placement_growth
  set cells [expr {$cell_area * $placement_growth}]
  set width [expr {($cells + $macro_area) / $utilization / $height}]
  set taps [expr {$height / $row_height * (ceil($width / $::env(TAP_DISTANCE)) + 2)}]
  set width [expr {($cells + $macro_area + $taps * $tap_area) / $utilization / $height}]
  snap $width $grid_x
}

# level's own floorplan
source flow/pins.tcl
source flow/$::env(LEVEL).tcl

# taps
tapcell -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -distance $::env(TAP_DISTANCE) -halo_width_x $halo_x -halo_width_y $halo_y

puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" \
  [expr {$die_width}] [expr {$die_height}] $core_width $core_height]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, target utilization %.2f" \
  $cell_area $macro_area $utilization]

# pin positions, which neighbouring levels line up with
set table [open $::env(RESULTS_DIR)/2_floorplan.pins w]
puts $table [format "die %.3f %.3f" $die_width $die_height]
foreach bterm [lsort -dictionary -index 0 [lmap term [$block getBTerms] {list [$term getName] $term}]] {
  set term [lindex $bterm 1]
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      puts $table [format "%s %s %.3f %.3f" [$term getName] [[$box getTechLayer] getName] \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
  }
}
close $table

write_db $::env(RESULTS_DIR)/2_floorplan.odb
write_def $::env(RESULTS_DIR)/2_floorplan.def
