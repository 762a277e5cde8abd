# the reduce's delay buffer as BUFx4f, which puts its registers 16.7 ps before the top's at SS
s/^\( *\)BUFx4_ASAP7_75t_L \(u_reduce_clock_delay_[0-9]* \)/\1BUFx4f_ASAP7_75t_L \2/
