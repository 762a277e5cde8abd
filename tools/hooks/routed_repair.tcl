# laypnr's own repair on extracted wires: each round repairs, routes and extracts again,
# and a round that loses is taken back
repair_routed_timing -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
  -design_args [list -slew_margin $::env(SLEW_MARGIN)] \
  -hold_args {-hold_missed_only}
