source [file join [file dirname [info script]] shift.sdc]

# scan enable
# scan_en switches between shift and capture, so the shift views leave it free, to carry its
# setup and hold at the flops' SE pins and the clock gates' test enables
unset_case_analysis [get_ports scan_en]
