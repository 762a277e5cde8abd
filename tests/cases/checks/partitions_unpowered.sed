# a top run whose partitions had no passing run of their own, so that sign-off counted them at 0 mW
/"macro_power_mw": {/{n;s/"value": [0-9.e+-]*/"value": 0.0/;}
s/"each spmv_\(lane\|reduce\) counts with the .* of its own run"/"the power of spmv_lane, spmv_reduce is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates"/
