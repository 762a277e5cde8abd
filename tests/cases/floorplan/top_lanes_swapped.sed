# u_lane0 and u_lane1 of the routed top in each other's place
/- u_lane0 spmv_lane /s/( 12960 100608 )/( 114480 100608 )/
t
/- u_lane1 spmv_lane /s/( 114480 100608 )/( 12960 100608 )/
