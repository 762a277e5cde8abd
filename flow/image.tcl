read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# a placement is shown by its cells, a routed layout by its signal and clock wires, with the
# longer side of the die at the given size
set wires [expr {$::env(IMAGE_WIRES) ? "true" : "false"}]
set block [ord::get_db_block]
set die [$block getDieArea]
set longer [expr {double(max([$die dx], [$die dy])) / [$block getDbUnitsPerMicron]}]
save_image -resolution [expr {$longer / $::env(IMAGE_SIZE)}] \
  -display_option [list Nets/Signal $wires] \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option [list Nets/Clock $wires] \
  -display_option {{Instances/Physical/Fill cell} false} \
  -display_option {Misc/Instances/Names false} \
  $::env(IMAGE_FILE)
