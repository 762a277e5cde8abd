/- u_reduce spmv_reduce/s/( 219000 10000 )/( 226000 10000 )/
