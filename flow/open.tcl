# libraries and design
if {$checkpoint eq ""} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
} else {
  read_db $checkpoint
}
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
if {$checkpoint eq ""} {
  read_verilog $::env(RESULTS_DIR)/1_synth.v
  link_design $::env(TOP)
}

read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]

