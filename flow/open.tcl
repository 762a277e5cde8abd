# libraries and design
if {$checkpoint eq ""} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
} else {
  read_db $checkpoint
}

# one corner up to placement, slow and fast from the clock tree on
if {![info exists corners]} {
  set corners slow
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set name [string toupper $corner]
  foreach lib [concat $::env(${name}_LIBS) $::env(MACRO_${name}_LIBS)] {
    if {[llength $corners] > 1} {
      read_liberty -corner $corner $lib
    } else {
      read_liberty $lib
    }
  }
}
if {$checkpoint eq ""} {
  read_verilog $::env(RESULTS_DIR)/1_synth.v
  link_design $::env(TOP)
}

# behind the tree the port budgets count from the registers' mean clock arrival
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]
