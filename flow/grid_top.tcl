# rails on M1 and M2 in the strips and the margin, straps on M7, mesh on M8 and M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 5.4 -offset 1.0

# a 16 um bump pad feeds the M9 straps of its rail under it, and the chip's bump grid can stand half a
# pitch off the engine's own. at 10.8 um a pad met one strap, M8 alone spread the current sideways, and
# the top dropped 2.44% against its 2.2%. the mesh keeps the pitch of the M7 straps, which is 20 cell rows
# and an eighth of the bump pitch in x. the rules would allow 5.2 um, with 1 um between 1.6 um straps.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 3.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 3.0
add_pdn_connect -grid core -layers {M1 M2}

# pdngen's default cut arrays break the 45 nm spacing of V6 and V7 and the spacing of V8, so
# the cut pitches are given
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# the M7 straps reach the M6 supply pins of the partitions
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {spmv_lane spmv_reduce}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
