/- u_lane2 spmv_lane/s/) N ;/) FS ;/
