# the first tie cell of the routed top moved into the channel between u_lane0 and u_lane1
0,/ TIELOx1_ASAP7_75t_L .*PLACED ( [0-9]* [0-9]* )/s/\( TIELOx1_ASAP7_75t_L .*PLACED \)( [0-9]* [0-9]* )/\1( 115020 150000 )/
