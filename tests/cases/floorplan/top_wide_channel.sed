/- u_reduce spmv_reduce/s/( 256000 8000 )/( 263000 8000 )/
