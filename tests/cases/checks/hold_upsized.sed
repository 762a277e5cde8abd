# every hold buffer at the largest buffer size
s/^\( *- hold[0-9]* \)[A-Za-z0-9]*_ASAP7_75t_\(S\?L\) /\1BUFx16f_ASAP7_75t_\2 /
