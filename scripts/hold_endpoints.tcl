set checkpoint $::env(ENDPOINTS_DB)
set corners fast
set ::clock_tree_built 1
source flow/open.tcl
read_spef $::env(ENDPOINTS_SPEF)
read_sdc $::env(ENDPOINTS_SDC)
source eco/hold_endpoints.tcl
write_hold_endpoints $::env(ENDPOINTS_OUT) [[sta::cmd_corner] name]
