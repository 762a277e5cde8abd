create_clock -name clk -period 10000 [get_ports clk]

# every flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]

# scan
# scan_en is held at 1 above, and its budget serves the shift views, which free it.
# the chains run to the top's south pins, whose 2000 ps budget grows by 500 ps for the top's buffers on the way
set_input_delay {*}$outside -max 2500 [get_ports {scan_in* scan_en}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in* scan_en}]
set_output_delay {*}$outside -max 2500 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
