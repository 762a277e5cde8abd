# the reduce's delay buffer as BUFx3 in SLVT, which puts its registers 20.6 ps before the top's at SS
s/^\( *\)BUFx4_ASAP7_75t_L \(u_reduce_clock_delay_[0-9]* \)/\1BUFx3_ASAP7_75t_SL \2/
