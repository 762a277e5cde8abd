read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# a placement is shown by its cells, a routed layout by its signal and clock wires
set wires [expr {$::env(IMAGE_WIRES) ? "true" : "false"}]
save_image -width $::env(IMAGE_WIDTH) \
  -display_option [list Nets/Signal $wires] \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option [list Nets/Clock $wires] \
  -display_option {{Instances/Physical/Fill cell} false} \
  -display_option {Misc/Instances/Names false} \
  $::env(IMAGE_FILE)
