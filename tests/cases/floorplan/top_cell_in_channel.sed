# a tie cell of the routed top moved into the channel between u_lane0 and u_lane1
/- u_lane0_2974 TIELOx1_ASAP7_75t_L /s/( 15930 126630 )/( 125280 150000 )/
