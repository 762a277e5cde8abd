# four vector SRAMs in two columns, pins facing a logic channel
set rams [lsort [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  $inst getName
}]]
if {[llength $rams] != 4} {
  error "expected four fakeram_256x64, found [llength $rams]"
}
set ram_master [[$block findInst [lindex $rams 0]] getMaster]
set ram_width [expr {double([$ram_master getWidth]) / $dbu}]
set ram_height [expr {double([$ram_master getHeight]) / $dbu}]

# the columns stand on a south strip for the clock, reset and scan logic. the west
# strip takes the input registers, the channel the FIFO and SRAM interface; both are
# wider than 14 um plus the halo, so that their rows get taps.
set halo_x 1.08
set halo_y 0.54
set west_strip 15.12
set channel 18.144

# size
# the top is about 2.2 lane heights tall (two rows, the row channel and the south margin) and 2.9
# lane widths wide (two lanes, the reduce, the strips and channels), so a lane of 1.15:1 gives it 1.5:1.
# at the lane's area of about 9,900 um2 that is a core height of 90.72 um, which keeps both SRAM
# columns at their full 84 um above a south strip of 6.72 um.
set core_height 90.72
set core_width [core_width_for $core_height]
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

# macros: the west column mirrored so that its pins face east. the SRAMs of a column stand
# 12 M4 tracks apart, because the lowest pin of the upper one lies 48 nm above its edge, and
# a wire into it breaks the M4 spacing to the obstruction of the lower one.
set ram_gap 0.576
set ram_y [snap_down [expr {$margin + $core_height - 2 * $ram_height - $ram_gap}] $grid_y]
set upper_y [expr {$ram_y + $ram_height + $ram_gap}]
set west_x [expr {$margin + $west_strip}]
set east_x [snap [expr {$west_x + $ram_width + $channel}] 0.108]
foreach ram $rams x [list $west_x $west_x $east_x $east_x] y [list $ram_y $upper_y $ram_y $upper_y] \
  orientation {MY MY R0 R0} {
  place_macro -macro_name $ram -location [list $x $y] -orientation $orientation -exact
  [$block findInst $ram] setPlacementStatus FIRM
}

# room for hold buffers at the SRAM inputs and at the input pins. global placement
# keeps these bands at the density below. the bands start clear of the row ends,
# since the placement check fails an endcap under a blockage.
set band 3.0
set clear 0.324
set keep_density 35
set west_band [expr {$west_x + $ram_width + $halo_x + $clear}]
set east_band [expr {$east_x - $halo_x - $clear}]
set top [expr {$upper_y + $ram_height}]
foreach region [list \
  [list $west_band $ram_y [expr {$west_band + $band}] $top] \
  [list [expr {$east_band - $band}] $ram_y $east_band $top] \
  [list [expr {$margin + $clear}] $margin [expr {$margin + $clear + $band}] [expr {$margin + $core_height}]]] {
  create_blockage -region $region -max_density $keep_density
}

# commands and products cross the lane from west to east, so every input and its
# registered copy share a slot height. slots count from the south.
set product_in {prod_in_valid prod_in_flags prod_in_data}
set product_forward {prod_fwd_valid prod_fwd_flags prod_fwd_data}
set product_out {prod_out_valid prod_out_flags prod_out_data prod_out_flush prod_out_row prod_out_last}
set command {push read write flush column slice mask row last data}
set command_in [port_bits [lmap field $command {string cat cmd_in_ $field}]]
set command_out [port_bits [lmap field $command {string cat cmd_out_ $field}]]
set product_in [port_bits $product_in]
set product_forward [port_bits $product_forward]
set product_out [port_bits $product_out]

set slots [expr {[llength $product_forward] + [llength $product_out] + [llength $command_out]}]
set slot_pitch [snap_down [expr {$core_height / $slots}] 0.048]
set first_slot [expr {$margin + ($core_height - $slots * $slot_pitch) / 2}]
set command_slot [expr {$first_slot + ([llength $product_forward] + [llength $product_out]) * $slot_pitch}]
place_edge_pins west M4 $product_in $first_slot $slot_pitch
place_edge_pins east M4 $product_forward $first_slot $slot_pitch
place_edge_pins east M4 $product_out [expr {$first_slot + [llength $product_forward] * $slot_pitch}] $slot_pitch
place_edge_pins west M4 $command_in $command_slot $slot_pitch
place_edge_pins east M4 $command_out $command_slot $slot_pitch

# clock, reset, scan and lane number in the middle of the south edge
set south [port_bits {clk rst_n scan_en scan_in scan_out lane_id}]
set south_pitch 1.008
place_edge_pins south M3 $south [expr {$die_width / 2 - [llength $south] * $south_pitch / 2}] $south_pitch
