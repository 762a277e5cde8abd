source [file join [file dirname [info script]] ../../../constraints/spmv_top/shift_view.sdc]

# b stepping
set_clock_uncertainty -hold 10 [get_clocks clk]
set_max_transition 100 [current_design]
