# the functional clock at 900 ps, which no layout of the engine meets
s/-period 1250/-period 900/
s|\[file dirname \[info script\]\]|constraints/spmv_top|
