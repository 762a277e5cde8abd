# u_lane0 and u_lane1 of the routed top in each other's place
/- u_lane0 spmv_lane /s/( 17280 100608 )/( 118800 100608 )/
t
/- u_lane1 spmv_lane /s/( 118800 100608 )/( 17280 100608 )/
