/pin("cmd_in_push")/,/max_transition/ s/^\( *\)capacitance : [0-9.]*;/\1capacitance : 8.0000;/
