# the reduce's branch buffer as the smallest buffer, which puts its registers about 19 ps after the top's at FF
s/^\( *\)BUFx24_ASAP7_75t_L \(u_reduce_clock[0-9]* \)/\1BUFx2_ASAP7_75t_L \2/
