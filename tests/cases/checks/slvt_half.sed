# every other cell of the layout swapped to SLVT
0~2 s/_ASAP7_75t_L /_ASAP7_75t_SL /
