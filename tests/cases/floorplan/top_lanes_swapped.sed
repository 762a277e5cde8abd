# u_lane0 and u_lane1 of the routed top in each other's place
/- u_lane0 spmv_lane /s/( 17280 109104 )/( 130896 109104 )/
t
/- u_lane1 spmv_lane /s/( 130896 109104 )/( 17280 109104 )/
