# partitions
set lanes [lsort [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "spmv_lane"} continue
  $inst getName
}]]
set reduce [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "spmv_reduce"} continue
  $inst getName
}]
if {[llength $lanes] != 4 || [llength $reduce] != 1} {
  error "expected four spmv_lane and one spmv_reduce"
}
set lane_master [[$block findInst [lindex $lanes 0]] getMaster]
set lane_width [expr {double([$lane_master getWidth]) / $dbu}]
set lane_height [expr {double([$lane_master getHeight]) / $dbu}]
set reduce_master [[$block findInst $reduce] getMaster]
set reduce_width [expr {double([$reduce_master getWidth]) / $dbu}]
set reduce_height [expr {double([$reduce_master getHeight]) / $dbu}]

# the top's own cells stand in a west strip, an east strip and a south margin.
# the partitions stand apart by channels that carry wires only, and the strips
# keep a halo from them for access to their pins.
set channel $::env(CHANNEL)
set halo_x 1.08
set halo_y 1.08
# the east strip holds only the result ports' buffers, since the reduce's own registers drive
# the result pins. the west strip carries the command bus north and south to the input pins of
# both lane rows, below their SRAMs, beside the stream pins. narrower than 14 um and the halo it
# overflowed in global routing (10.8 um) or detoured the bus (12.96 um, 173 ps of transition at
# u_lane2's inputs), though its rows would get taps (run 019).
set south_margin [snap 8.0 $grid_y]
set east_strip [snap 4.0 $grid_y]
set least_strip [expr {14.0 + $halo_x}]

# the west strip takes what the south margin and the east strip leave of the area
# that the top's cells need, and is at least as wide as its routing needs.
set south_y [snap [expr {$margin + $south_margin}] 0.192]
set core_height [snap [expr {$south_y - $margin + $reduce_height}] $grid_y]
set rest [expr {$halo_x + 2 * $lane_width + 2 * $channel + $reduce_width + $halo_x + $east_strip}]
set needed [expr {$cell_area / $utilization}]
set west_strip [expr {($needed - $south_margin * $rest - $east_strip * $reduce_height) / $core_height}]
set west_strip [snap [expr {max($west_strip, $least_strip)}] $grid_x]
set core_width [snap [expr {$west_strip + $rest}] $grid_x]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set die_lx 0.0
set die_ly 0.0
set die_ux $die_width
set die_uy $die_height
initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
source $::env(HOOK_TRACKS)
puts [format "floorplan: west strip %.3f um, aspect %.2f" $west_strip [expr {$die_width / $die_height}]]

# lanes in two rows of two, all in R0, on a grid of 0.192 um, which puts their M4 and M6
# pins on the top's tracks. the south row's clock, reset and scan pins face the south margin.
set west_x [expr {$margin + $west_strip + $halo_x}]
set east_x [expr {$west_x + $lane_width + $channel}]
set row_channel $::env(ROW_CHANNEL)
set north_y [expr {$south_y + $lane_height + $row_channel}]
foreach lane $lanes x [list $west_x $east_x $west_x $east_x] y [list $north_y $north_y $south_y $south_y] {
  place_macro -macro_name $lane -location [list $x $y] -orientation R0 -exact
  [$block findInst $lane] setPlacementStatus FIRM
}
set reduce_x [expr {$east_x + $lane_width + $channel}]
place_macro -macro_name $reduce -location [list $reduce_x $south_y] -orientation R0 -exact
[$block findInst $reduce] setPlacementStatus FIRM

# channels between partitions carry wires only: rows are taken out and a hard
# blockage keeps every cell out, since rows this short would get no taps.
set channels [list \
  [list [expr {$west_x + $lane_width}] $south_y $east_x [expr {$south_y + $reduce_height}]] \
  [list [expr {$east_x + $lane_width}] $south_y $reduce_x [expr {$south_y + $reduce_height}]] \
  [list $west_x [expr {$north_y - $row_channel}] $reduce_x $north_y]]

# the core ends on a whole number of rows, which leaves a strip of about 2 um over the
# partitions. it is closed like the channels, since cells there stand far from the rest.
lappend channels [list $west_x [expr {$south_y + $reduce_height}] [expr {$reduce_x + $reduce_width}] \
  [expr {$margin + $core_height}]]
foreach region $channels {
  create_blockage -region $region
  lassign $region x1 y1 x2 y2
  foreach row [$block getRows] {
    set box [$row getBBox]
    set lx [expr {double([$box xMin]) / $dbu}]
    set ux [expr {double([$box xMax]) / $dbu}]
    set ly [expr {double([$box yMin]) / $dbu}]
    set uy [expr {double([$box yMax]) / $dbu}]
    if {$uy <= $y1 + 1e-6 || $ly >= $y2 - 1e-6 || $ux <= $x1 || $lx >= $x2} continue
    set name [$row getName]
    set site [$row getSite]
    set orientation [$row getOrient]
    set site_width [expr {double([$site getWidth]) / $dbu}]
    odb::dbRow_destroy $row
    foreach {from to part} [list $lx $x1 a $x2 $ux b] {
      set sites [expr {int(floor(($to - $from) / $site_width + 1e-6))}]
      if {$sites <= 0} continue
      if {$part eq "b"} {
        set from [expr {$to - $sites * $site_width}]
      }
      odb::dbRow_create $block ${name}_$part $site [expr {round($from * $dbu)}] [expr {round($ly * $dbu)}] \
        $orientation HORIZONTAL $sites [$site getWidth]
    }
  }
}

# streams on the west edge
set streams [port_bits {s_val_tvalid s_val_tready s_val_tdata s_desc_tvalid s_desc_tready s_desc_tdata}]
set stream_pitch [snap_down [expr {$core_height / [llength $streams]}] 0.048]
place_edge_pins west M4 $streams [expr {$margin + ($core_height - [llength $streams] * $stream_pitch) / 2}] $stream_pitch

# results on the east edge, level with the reduce pins
set table [open build/spmv_reduce/2_floorplan.pins]
gets $table
while {[gets $table line] >= 0} {
  lassign $line name layer x y
  if {[string match m_res_* $name]} {
    place_pin -pin_name $name -layer M4 -location [list $die_ux [expr {$south_y + $y}]] -force_to_die_boundary
  }
}
close $table

# clock, reset and scan on the south edge. the clock enters below the channel
# between the lane columns, where its trunk runs north to the lane rows.
set clock_x [expr {$west_x + $lane_width + $channel / 2}]
set south_pitch 1.008
place_edge_pins south M5 [port_bits {clk}] $clock_x $south_pitch
place_edge_pins south M5 [port_bits {rst_n scan_en}] [expr {$clock_x + 2 * $south_pitch}] $south_pitch
place_edge_pins south M5 [port_bits {scan_in}] [expr {$clock_x - 14 * $south_pitch}] $south_pitch
place_edge_pins south M5 [port_bits {scan_out}] [expr {$clock_x + 6 * $south_pitch}] $south_pitch
