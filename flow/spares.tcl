set spare_masters {
  inv INVx2_ASAP7_75t_L
  buf BUFx2_ASAP7_75t_L
  nand2 NAND2x1_ASAP7_75t_L
  nor2 NOR2x1_ASAP7_75t_L
  xor2 XOR2x1_ASAP7_75t_L
  aoi21 AOI21x1_ASAP7_75t_L
  oai21 OAI21x1_ASAP7_75t_L
  mux2 AO22x2_ASAP7_75t_L
  flop SDFHx2_ASAP7_75t_L
}
set spare_tie [lindex [split $::env(TIE_LOW) /] 0]
set spare_tie_port [lindex [split $::env(TIE_LOW) /] 1]
set spare_mix $::env(SPARE_MIX)
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# the ungated root clock net
set clock_port [lindex [get_property [all_clocks] sources] 0]
set spare_clock [get_nets -of_objects $clock_port]

# free sites of each row
set obstacles {}
foreach inst [$block getInsts] {
  if {![$inst isFixed]} continue
  set shape [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    lappend obstacles [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
  } else {
    lappend obstacles [list [expr {[$shape xMin] - [$halo xMin]}] [expr {[$shape yMin] - [$halo yMin]}] \
      [expr {[$shape xMax] + [$halo xMax]}] [expr {[$shape yMax] + [$halo yMax]}]]
  }
}
foreach blockage [$block getBlockages] {
  set shape [[$blockage getBBox] getBox]
  lappend obstacles [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
}

set rows [$block getRows]
set site_width [[[lindex $rows 0] getSite] getWidth]
set row_taken {}
foreach row $rows {
  set box [$row getBBox]
  set taken [lrepeat [$row getSiteCount] 0]
  foreach obstacle $obstacles {
    lassign $obstacle lx ly ux uy
    if {$uy <= [$box yMin] || $ly >= [$box yMax] || $ux <= [$box xMin] || $lx >= [$box xMax]} continue
    set first [expr {max(0, ($lx - [$box xMin]) / $site_width)}]
    set last [expr {min([$row getSiteCount] - 1, ($ux - [$box xMin] + $site_width - 1) / $site_width - 1)}]
    for {set site $first} {$site <= $last} {incr site} {
      lset taken $site 1
    }
  }
  lappend row_taken $taken
}

# cluster sites
# each tile of the grid whose free rows hold the cluster many times over gets one cluster, at the
# middle of its free sites, so that a tile cut by a macro or a strip edge has it where its cells are
set core [$block getCoreArea]
set pitch [expr {$::env(SPARE_PITCH) * $dbu}]
set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
set tiers [expr {int(ceil(double([$core dy]) / $pitch))}]
set tile_width [expr {double([$core dx]) / $columns}]
set tile_height [expr {double([$core dy]) / $tiers}]
set cluster_area 0
foreach {kind count} [concat tie 1 $spare_mix] {
  set master [expr {$kind eq "tie" ? $spare_tie : [dict get $spare_masters $kind]}]
  set cell [$db findMaster $master]
  incr cluster_area [expr {$count * [$cell getWidth] * [$cell getHeight]}]
}
# registers of the logic most likely to change, by name
set focus_places {}
foreach pattern $::env(SPARE_FOCUS) {
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]] || ![[$inst getMaster] isSequential]} continue
    set box [$inst getBBox]
    lappend focus_places [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}

set sites {}
for {set tier 0} {$tier < $tiers} {incr tier} {
  for {set column 0} {$column < $columns} {incr column} {
    set tile_lx [expr {[$core xMin] + $column * $tile_width}]
    set tile_ux [expr {$tile_lx + $tile_width}]
    set tile_ly [expr {[$core yMin] + $tier * $tile_height}]
    set tile_uy [expr {$tile_ly + $tile_height}]
    set room 0.0
    set sum_x 0.0
    set sum_y 0.0
    foreach row $rows taken $row_taken {
      set box [$row getBBox]
      set middle_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      if {$middle_y < $tile_ly || $middle_y >= $tile_uy} continue
      set first [expr {max(0, int(ceil(($tile_lx - [$box xMin]) / $site_width)))}]
      set last [expr {min([$row getSiteCount], int(floor(($tile_ux - [$box xMin]) / $site_width))) - 1}]
      for {set site $first} {$site <= $last} {incr site} {
        if {[lindex $taken $site]} continue
        set room [expr {$room + 1}]
        set sum_x [expr {$sum_x + [$box xMin] + ($site + 0.5) * $site_width}]
        set sum_y [expr {$sum_y + $middle_y}]
      }
    }
    set row_height [[[lindex $rows 0] getSite] getHeight]
    if {$room * $site_width * $row_height < 20 * $cluster_area} continue
    set site [list [expr {$sum_x / $room}] [expr {$sum_y / $room}]]
    lappend sites $site

    # a tile that holds many registers of the logic most likely to change gets a second cluster
    set focus 0
    foreach {x y} $focus_places {
      if {$x >= $tile_lx && $x < $tile_ux && $y >= $tile_ly && $y < $tile_uy} {
        incr focus
      }
    }
    if {[llength $focus_places] > 0 && $focus >= $::env(SPARE_FOCUS_REGISTERS)} {
      lappend sites $site
    }
  }
}
if {[llength $sites] == 0} {
  error "spares: no tile has room for a cluster"
}

# the free run of sites nearest a point, leaving a site free on either side
proc spare_site {x y width} {
  global rows row_taken site_width
  set best {}
  set best_cost 1e18
  set order [lsort -real -index 0 [lmap row $rows index [lsearch -all $rows *] {
    set box [$row getBBox]
    list [expr {abs(([$box yMin] + [$box yMax]) / 2.0 - $y)}] $index
  }]]
  set sites [expr {$width / $site_width + 2}]
  foreach candidate $order {
    lassign $candidate dy index
    if {$dy >= $best_cost} break
    set row [lindex $rows $index]
    set box [$row getBBox]
    set taken [lindex $row_taken $index]
    set count [llength $taken]
    set start [expr {max(0, min($count - $sites, int(($x - [$box xMin]) / $site_width) - $sites / 2))}]
    foreach step {1 -1} {
      for {set site $start} {$site >= 0 && $site + $sites <= $count} {incr site $step} {
        set cost [expr {abs([$box xMin] + ($site + $sites / 2.0) * $site_width - $x) + $dy}]
        if {$cost >= $best_cost} break
        if {[lsearch -exact [lrange $taken $site [expr {$site + $sites - 1}]] 1] < 0} {
          set best_cost $cost
          set best [list $index [expr {$site + 1}] $sites]
          break
        }
      }
    }
  }
  if {$best eq ""} {
    error "spares: no free site near ([expr {$x / 1000.0}], [expr {$y / 1000.0}])"
  }
  lassign $best index site sites
  set taken [lindex $row_taken $index]
  for {set s [expr {$site - 1}]} {$s < $site - 1 + $sites} {incr s} {
    lset taken $s 1
  }
  lset row_taken $index $taken
  return [list $index $site]
}

proc place_spare {name x y} {
  global block rows site_width
  set inst [$block findInst $name]
  lassign [spare_site $x $y [[$inst getMaster] getWidth]] index site
  set row [lindex $rows $index]
  $inst setOrient [$row getOrient]
  $inst setLocation [expr {[[$row getBBox] xMin] + $site * $site_width}] [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
}

# clusters
# every input is tied low and every output is left open. the flops take the root clock and
# scan_en, and their scan input and output net are stitched with the other flops below.
set spare_counts [dict create]
set cluster 0
foreach site $sites {
  lassign $site x y
  set tie_net [make_net spare_tie_lo_$cluster]
  set tie [make_instance spare_tie_$cluster $spare_tie]
  connect_pin $tie_net [pin $tie $spare_tie_port]
  place_spare spare_tie_$cluster $x $y
  foreach {kind count} $spare_mix {
    set master [$db findMaster [dict get $spare_masters $kind]]
    for {set index 0} {$index < $count} {incr index} {
      set name spare_${kind}_${cluster}_$index
      set cell [make_instance $name [$master getName]]
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
        switch [$mterm getName] {
          CLK {connect_pin $spare_clock [pin $cell CLK]}
          SE {connect_pin scan_en [pin $cell SE]}
          SI {}
          default {connect_pin $tie_net [pin $cell [$mterm getName]]}
        }
      }
      place_spare $name $x $y
      if {$kind eq "flop"} {
        connect_pin [make_net ${name}_scan_qn] [pin $cell QN]
        lappend flops $cell
      } else {
        set_dont_touch $cell
      }
      dict incr spare_counts $kind
    }
  }
  set_dont_touch $tie
  set_dont_touch $tie_net
  incr cluster
}
global_connect
puts "spares: $cluster clusters on a grid of $columns x $tiers tiles, [join [lmap {kind count} $spare_counts {string cat $count " " $kind}] {, }]"
