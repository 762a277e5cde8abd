# four result SRAMs stacked in the middle of the east side, pins facing west
set rams [lsort [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  $inst getName
}]]
if {[llength $rams] != 4} {
  error "expected four fakeregfile_128x64, found [llength $rams]"
}
set ram_master [[$block findInst [lindex $rams 0]] getMaster]
set ram_width [expr {double([$ram_master getWidth]) / $dbu}]
set ram_height [expr {double([$ram_master getHeight]) / $dbu}]
set halo_x 1.08
set halo_y 0.54

# the reduce stands beside both lane rows and the channel between them, so its
# height follows the lane's, and its width the area.
set lane_pins [dict create]
set table [open build/spmv_lane/2_floorplan.pins]
lassign [gets $table] - lane_width lane_height
while {[gets $table line] >= 0} {
  lassign $line name layer x y
  dict set lane_pins $name [list $y $layer]
}
close $table
set channel $::env(ROW_CHANNEL)
set die_height [expr {2 * $lane_height + $channel}]
set core_height [expr {$die_height - 2 * $margin}]
set core_width [core_width_for $core_height]
set die_width [expr {$core_width + 2 * $margin}]
set die_lx 0.0
set die_ly 0.0
set die_ux $die_width
set die_uy $die_height
initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
source $::env(HOOK_TRACKS)

# macros, 12 M4 tracks apart so that a wire into the lowest pin of one keeps its M4 spacing
# to the obstruction of the one below
set ram_gap 0.576
set ram_x [expr {$margin + $core_width - $ram_width}]
set ram_y [snap_down [expr {$margin + ($core_height - 4 * $ram_height - 3 * $ram_gap) / 2}] $grid_y]
set y $ram_y
foreach ram $rams {
  place_macro -macro_name $ram -location [list $ram_x $y] -orientation R0 -exact
  [$block findInst $ram] setPlacementStatus FIRM
  set y [expr {$y + $ram_height + $ram_gap}]
}
set stack_top [expr {$y - $ram_gap}]

# room for hold buffers at the SRAM inputs and at the input pins, kept by global
# placement at this density. the bands start clear of the row ends and their endcaps.
set band 3.0
set clear 0.324
set keep_density 35
set ram_band [expr {$ram_x - $halo_x - $clear}]
foreach region [list \
  [list [expr {$ram_band - $band}] $ram_y $ram_band $stack_top] \
  [list [expr {$margin + $clear}] $margin [expr {$margin + $clear + $band}] [expr {$margin + $core_height}]]] {
  create_blockage -region $region -max_density $keep_density
}

# products come from u_lane1 (north row) and u_lane3 (south row), both in R0, so each
# input pin faces the lane pin that drives it across the channel, on that pin's layer.
set north [expr {$lane_height + $channel}]
foreach {lane first} {1 0 3 2} {
  foreach {source field} {prod_fwd 0 prod_out 1} {
    set index [expr {$first + $field}]
    for {set bit 0} {$bit < 64} {incr bit} {
      lappend products "prod_in_data\[[expr {64 * $index + $bit}]\]" $lane "${source}_data\[$bit\]"
    }
    for {set bit 0} {$bit < 2} {incr bit} {
      lappend products "prod_in_flags\[[expr {2 * $index + $bit}]\]" $lane "${source}_flags\[$bit\]"
    }
  }
}
lappend products prod_in_valid 1 prod_out_valid prod_in_flush 1 prod_out_flush prod_in_last 1 prod_out_last
for {set bit 0} {$bit < 9} {incr bit} {
  lappend products "prod_in_row\[$bit\]" 1 "prod_out_row\[$bit\]"
}
foreach {port lane source} $products {
  lassign [dict get $lane_pins $source] y layer
  if {$lane == 1} {
    set y [expr {$north + $y}]
  }
  place_pin -pin_name $port -layer $layer -location [list 0 $y] -force_to_die_boundary
}

# the flush values and drain_done go to the top's own logic, which may stand in the
# south margin but never in a channel, so they sit at the south end of the west
# edge, below the pins that face the lanes.
set flush [port_bits {drain_done flush_errors flush_count flush_base}]
place_edge_pins west M4 $flush [expr {$margin + 0.192}] 0.192

# result stream on the east edge, half below and half above the SRAMs
set results [port_bits {m_res_tvalid m_res_tready m_res_tlast m_res_tdata}]
set half [expr {[llength $results] / 2}]
set room [expr {min($ram_y - $halo_y - $margin, $margin + $core_height - $stack_top - $halo_y) - 0.192}]
set result_pitch [expr {min(0.192, [snap_down [expr {$room / ($half + 1)}] 0.048])}]
if {$result_pitch < 0.096} {
  error "the result pins do not fit beside the SRAM stack at two M4 tracks each"
}
set below [lrange $results 0 [expr {$half - 1}]]
set above [lrange $results $half end]
place_edge_pins east M4 $below [expr {$ram_y - $halo_y - [llength $below] * $result_pitch}] $result_pitch
place_edge_pins east M4 $above [expr {$stack_top + $halo_y + $result_pitch}] $result_pitch

# the clock pin faces the channel between the lane rows, which the north lanes' clock
# pins face too, near the middle of the tree that reaches all five partitions.
place_pin -pin_name clk -layer M4 -location [list 0 [expr {$lane_height + $channel / 2}]] -force_to_die_boundary

# reset and scan in the middle of the south edge
set south [port_bits {rst_n scan_en scan_in scan_out}]
set south_pitch 1.008
place_edge_pins south M3 $south [expr {$die_width / 2 - [llength $south] * $south_pitch / 2}] $south_pitch
