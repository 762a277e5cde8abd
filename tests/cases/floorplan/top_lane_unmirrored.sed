/- u_lane2 spmv_lane/s/) FS ;/) N ;/
