# row_sums of the status beat in spare cells. the flops keep the count itself and give only
# its complement (count_n) on QN, as the flops of synthesis do.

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

# the merge's output valid stands some 120 um away. it is repeated three times on the way, the
# first close to its register, and two buffers near the count take five bits each.
lassign [center [register {u_row_merge.stage_valid[6]}]] sum_x sum_y
set sum_n $sum_far
foreach step {1 4 7} {
  set anchor [list [expr {$sum_x + $step * ([lindex $middle 0] - $sum_x) / 10}] \
    [expr {$sum_y + $step * ([lindex $middle 1] - $sum_y) / 10}]]
  set sum_n [gate sum_repeater_$step BUF $sum_n]
}
set anchor $middle
foreach half {0 1} {
  set sum_half($half) [gate sum_half_$half BUF $sum_n]
}

# the status beat's flag for the ten status bits, in two halves
set status_half(0) [gate status_half_0 BUF $status_n]
set status_half(1) [gate status_half_1 BUF $status_n]

# count
for {set bit 0} {$bit < 10} {incr bit} {
  set count_n($bit) [flop row_sums_$bit eco_row_sums_next_$bit $middle]
}

# carry into each bit, from the complement of the ones below it: carry_n(bit) is low when every
# bit below is one. the last term is full, which holds the count at 1023.
set carry_n(1) $count_n(0)
for {set bit 2} {$bit < 10} {incr bit 2} {
  set pair($bit) [gate pair_$bit OR2 $count_n($bit) $count_n([expr {$bit + 1}])]
}
set carry_n(2) [gate carry_n_2 OR2 $count_n(0) $count_n(1)]
set carry_n(3) [gate carry_n_3 OR2 $carry_n(2) $count_n(2)]
set carry_n(4) [gate carry_n_4 OR2 $carry_n(2) $pair(2)]
set carry_n(5) [gate carry_n_5 OR2 $carry_n(4) $count_n(4)]
set carry_n(6) [gate carry_n_6 OR2 $carry_n(4) $pair(4)]
set carry_n(7) [gate carry_n_7 OR2 $carry_n(6) $count_n(6)]
set carry_n(8) [gate carry_n_8 OR2 $carry_n(6) $pair(6)]
set carry_n(9) [gate carry_n_9 OR2 $carry_n(8) $count_n(8)]
# full and the clear each drive ten bits, from three copies
foreach third {0 1 2} {
  set full_n($third) [gate full_n_$third OR2 $carry_n(8) $pair(8)]
}

# increment
set carry(0) [gate carry_0 INV $sum_half(0)]
for {set bit 1} {$bit < 10} {incr bit} {
  set carry($bit) [gate carry_$bit NOR2 $sum_half([expr {$bit / 5}]) $carry_n($bit)]
}

# cleared by the status beat and by reset, and held when full
set x 0
set y 0
foreach name {u_drain.data_status u_drain.data_valid} {
  lassign [center [register $name]] cx cy
  set x [expr {$x + $cx / 2}]
  set y [expr {$y + $cy / 2}]
}
set drain [list $x $y]
set anchor $drain
set clear [gate clear NOR2 $valid_n $status_n]
set anchor [center [register reset_n_q]]
set reset_near [gate reset_repeater BUF $reset]
set anchor $drain
foreach third {0 1 2} {
  set keep [gate keep_$third NOR2 $clear $reset_near]
  set kill($third) [gate kill_$third INV $keep]
}
set anchor $middle

# each bit's next state beside its flop
for {set bit 0} {$bit < 10} {incr bit} {
  set third [expr {min($bit / 3, 2)}]
  set anchor [center [lindex [dict get $flop_d row_sums_$bit] 0]]
  set toggle_n [gate toggle_n_$bit XOR2 $count_n($bit) $carry($bit)]
  gate row_sums_next_$bit AOI21 $toggle_n $full_n($third) $kill($third)
}
set anchor $middle

# the status beat: data | (data_status & count), beside the entry registers. the OAI21 gives
# !((status_n | count_n) & data_n)
for {set bit 0} {$bit < 10} {incr bit} {
  set nets {}
  foreach entry [lrange $entries [expr {4 * $bit}] [expr {4 * $bit + 3}]] {
    set net [register_net $entry D]
    if {$net ni $nets} {
      lappend nets $net
    }
  }
  set x 0
  set y 0
  foreach entry [lrange $entries [expr {4 * $bit}] [expr {4 * $bit + 3}]] {
    lassign [center [register $entry]] cx cy
    set x [expr {$x + $cx}]
    set y [expr {$y + $cy}]
  }
  set anchor [list [expr {$x / 4}] [expr {$y / 4}]]
  set index 0
  foreach net $nets {
    set data_n [gate data_n_${bit}_$index INV $net]
    set merged [gate status_data_${bit}_$index OAI21 $status_half([expr {$bit / 5}]) $count_n($bit) $data_n]
    repeat_if_far status_data_${bit}_$index
    foreach entry [lrange $entries [expr {4 * $bit}] [expr {4 * $bit + 3}]] {
      if {[register_net $entry D] eq $net} {
        move_pin [[register $entry] getName] D $merged
      }
    }
    incr index
  }
}
