/pin("cmd_in_push")/,/max_transition/ s/max_transition : [0-9.]*;/max_transition : 80.0;/
