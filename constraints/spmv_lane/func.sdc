create_clock -name clk -period 1250 [get_ports clk]

# no shifting, and every clock gate follows its functional enable
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]

# scan
# the scan ports have no function here and take the 500 ps that the top gives its scan pins, so that no path is left untimed.
# scan_en is held at 0 above, and its budget serves the flow's repair, which frees it.
set_input_delay {*}$outside -max 500 [get_ports {scan_in* scan_en}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in* scan_en}]
set_output_delay {*}$outside -max 500 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
