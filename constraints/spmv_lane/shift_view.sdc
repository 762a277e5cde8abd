source [file join [file dirname [info script]] shift.sdc]

# scan enable
# scan_en switches between shift and capture, so the shift views leave it free, with the scan
# input budget, to carry its setup and hold at the flops' SE pins and the clock gates' test enable.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$outside -max 2500 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
