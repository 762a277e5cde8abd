# the b stepping's hold uncertainty at 30 ps, which no boundary path of the engine meets at the fast corner
s/-hold 10 /-hold 30 /
s|\[file join \[file dirname \[info script\]\] \.\./\.\./\.\./constraints/spmv_top/|[file join constraints/spmv_top/|
