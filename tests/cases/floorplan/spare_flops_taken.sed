s/^\(    - \)spare_flop_\([0-9]*[13579]\)_/\1kept_flop_\2_/
