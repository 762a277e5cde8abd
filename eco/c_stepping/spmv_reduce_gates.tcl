# row_sums of the status beat in spare cells. the count is kept true in the flops, whose only
# output is QN, so the gates below work on its complement (count_n).

# registers of the b netlist
set status_n [register_net u_drain.data_status QN]
set valid_n [register_net u_drain.data_valid QN]
set reset [register_net reset_n_q QN]
set sum_far [register_net {u_row_merge.stage_valid[6]} QN]

# the entry registers of bits 64 to 73, which the status beat fills
set entries {}
for {set bit 64} {$bit < 74} {incr bit} {
  for {set entry 0} {$entry < 4} {incr entry} {
    lappend entries "u_output_buffer.g_entry\[$entry\].data\[$bit\]"
  }
}
set x 0
set y 0
foreach name [concat $entries u_drain.data_status u_drain.data_valid] {
  lassign [center [register $name]] cx cy
  set x [expr {$x + $cx}]
  set y [expr {$y + $cy}]
}
set count [expr {[llength $entries] + 2}]
set middle [list [expr {$x / $count}] [expr {$y / $count}]]

# the merge's output valid stands some 120 um away, so it is repeated halfway
lassign [center [register {u_row_merge.stage_valid[6]}]] sum_x sum_y
set anchor [list [expr {($sum_x + [lindex $middle 0]) / 2}] [expr {($sum_y + [lindex $middle 1]) / 2}]]
set sum_n [gate sum_repeater BUF $sum_far]
set anchor $middle

# count
for {set bit 0} {$bit < 10} {incr bit} {
  set count_n($bit) [flop row_sums_$bit eco_row_sums_next_$bit $middle]
}

# saturation at 1023
for {set bit 0} {$bit < 10} {incr bit 2} {
  set pair($bit) [gate ones_$bit NOR2 $count_n($bit) $count_n([expr {$bit + 1}])]
}
set low_n [gate low_n NAND2 $pair(0) $pair(2)]
set middle_n [gate middle_n NAND2 $pair(4) $pair(6)]
set low_ones [gate low_ones NOR2 $low_n $middle_n]
set full_n [gate full_n NAND2 $low_ones $pair(8)]
set full [gate full INV $full_n]

# increment, rippled up from bit 0
set carry(0) [gate carry_0 NOR2 $sum_n $full]
for {set bit 1} {$bit < 10} {incr bit} {
  set below [expr {$bit - 1}]
  set carry_n($below) [gate carry_n_$below INV $carry($below)]
  set carry($bit) [gate carry_$bit NOR2 $carry_n($below) $count_n($below)]
}

# cleared by the status beat and by reset
set clear [gate clear NOR2 $valid_n $status_n]
set keep [gate keep NOR2 $clear $reset]
set kill [gate kill INV $keep]
for {set bit 0} {$bit < 10} {incr bit} {
  set toggle_n [gate toggle_n_$bit XOR2 $count_n($bit) $carry($bit)]
  gate row_sums_next_$bit NOR2 $kill $toggle_n
}

# the status beat: data | (data_status & count), beside the entry registers
set anchor ""
for {set bit 0} {$bit < 10} {incr bit} {
  set nets {}
  foreach entry [lrange $entries [expr {4 * $bit}] [expr {4 * $bit + 3}]] {
    set net [register_net $entry D]
    if {$net ni $nets} {
      lappend nets $net
    }
  }
  set index 0
  foreach net $nets {
    set data_n [gate data_n_${bit}_$index INV $net]
    set merged [gate status_bit_${bit}_$index OAI21 $status_n $count_n($bit) $data_n]
    foreach entry [lrange $entries [expr {4 * $bit}] [expr {4 * $bit + 3}]] {
      if {[register_net $entry D] eq $net} {
        move_pin [[register $entry] getName] D $merged
      }
    }
    incr index
  }
}
