# the constraints of the lane's shift view, read from a copy, with scan_en allowed to change 100 ps before its clock edge
s|\[file dirname \[info script\]\]|constraints/spmv_lane|
$a set_input_delay {*}$outside -min -100 [get_ports scan_en]
