# four vector SRAMs in a row along the north edge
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

# the four SRAMs stand in one row along the north edge, the outer two flush with the core's
# west and east edges and the inner two back to back in the middle, so that each pair faces a
# channel of rows with their pins. the logic takes the full width below them.
set halo_x 1.08
set halo_y 0.54

# size
# the top is about 2.2 lane heights tall and 2.9 lane widths wide, so the lane is as low as the
# SRAM row and the edge pins below it allow. its cells set the width (92.88 um). the row of four
# SRAMs and two channels of 9.72 um rows only sets the least width (90.64 um).
set core_height 82.08
set channel_rows 9.72
set ram_row_width [expr {4 * $ram_width + 2 * ($channel_rows + 2 * $halo_x)}]
set core_width [expr {max([core_width_for $core_height], [snap $ram_row_width $grid_x])}]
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

# macros: the outer ones mirrored or not so that all pins face a channel
set ram_y [snap_down [expr {$margin + $core_height - $ram_height}] $grid_y]
set middle [snap [expr {$margin + $core_width / 2}] 0.108]
set west_x $margin
set east_x [expr {$margin + $core_width - $ram_width}]
foreach ram $rams x [list $west_x [expr {$middle - $ram_width}] $middle $east_x] orientation {MY R0 MY R0} {
  place_macro -macro_name $ram -location [list $x $ram_y] -orientation $orientation -exact
  [$block findInst $ram] setPlacementStatus FIRM
}

# room for hold buffers at the SRAM inputs, on both sides of each channel, and at the input
# pins. global placement keeps these bands at the density below. the bands start clear of the
# row ends, since the placement check fails an endcap under a blockage.
set band 3.0
set clear 0.324
set keep_density 35
set top [expr {$margin + $core_height}]
set pin_edges [list [expr {$west_x + $ram_width + $halo_x + $clear}] \
  [expr {$middle - $ram_width - $halo_x - $clear - $band}] \
  [expr {$middle + $ram_width + $halo_x + $clear}] \
  [expr {$east_x - $halo_x - $clear - $band}]]
foreach left $pin_edges {
  create_blockage -region [list $left $ram_y [expr {$left + $band}] $top] -max_density $keep_density
}
create_blockage -region [list [expr {$margin + $clear}] $margin [expr {$margin + $clear + $band}] \
  [expr {$ram_y - $halo_y}]] -max_density $keep_density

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

# the edge pins stand below the SRAM row, alternately on M4 (every third track) and on M6
# (every third track, clear of the M6 supply straps), so that no pin needs a wire over an SRAM
set pin_top [expr {$ram_y - $halo_y - 0.192}]
set candidates {}
for {set y [expr {$margin + 0.144}]} {$y < $pin_top} {set y [expr {$y + 0.144}]} {
  lappend candidates [list [snap $y 0.048] M4]
}
set strap_pitch $::env(STRAP_PITCH)
for {set y [expr {$margin + 0.192}]} {$y < $pin_top} {set y [expr {$y + 0.192}]} {
  set strap [expr {fmod($y - $margin - $::env(M6_STRAP_OFFSET), $strap_pitch)}]
  if {($strap > -0.3 && $strap < 0.588) || $strap > $strap_pitch - 0.3} continue
  lappend candidates [list [snap $y 0.064] M6]
}
set candidates [lsort -real -index 0 $candidates]
set slots [expr {[llength $product_forward] + [llength $product_out] + [llength $command_out]}]
if {[llength $candidates] < $slots} {
  error "[llength $candidates] pin positions below the SRAM row for $slots slots"
}
set first [expr {([llength $candidates] - $slots) / 2}]
set positions [lrange $candidates $first [expr {$first + $slots - 1}]]

proc place_slot_pins {side bits positions} {
  global die_lx die_ux
  set x [expr {$side eq "west" ? $die_lx : $die_ux}]
  foreach bit $bits position $positions {
    if {$bit eq ""} break
    lassign $position y layer
    place_pin -pin_name $bit -layer $layer -location [list $x $y] -force_to_die_boundary
  }
}

set product_slots [llength $product_forward]
set command_first [expr {[llength $product_forward] + [llength $product_out]}]
place_slot_pins west $product_in $positions
place_slot_pins east $product_forward $positions
place_slot_pins east $product_out [lrange $positions $product_slots end]
place_slot_pins west $command_in [lrange $positions $command_first end]
place_slot_pins east $command_out [lrange $positions $command_first end]

# clock, reset, scan and lane number in the middle of the south edge
set south [port_bits {clk rst_n scan_en scan_in scan_out lane_id}]
set south_pitch 1.008
place_edge_pins south M3 $south [expr {$die_width / 2 - [llength $south] * $south_pitch / 2}] $south_pitch
