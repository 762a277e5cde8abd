# hold repair on the endpoints that miss the margin only, which the layout tool offers on its own
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -hold_missed_only
