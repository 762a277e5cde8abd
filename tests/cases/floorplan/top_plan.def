VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spmv_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 277000 188000 ) ;
COMPONENTS 5 ;
    - u_lane0 spmv_lane + FIXED ( 17000 101000 ) N ;
    - u_lane1 spmv_lane + FIXED ( 118000 101000 ) N ;
    - u_lane2 spmv_lane + FIXED ( 17000 10000 ) N ;
    - u_lane3 spmv_lane + FIXED ( 118000 10000 ) N ;
    - u_reduce spmv_reduce + FIXED ( 219000 10000 ) N ;
END COMPONENTS
BLOCKAGES 3 ;
    - PLACEMENT RECT ( 112000 10000 ) ( 118000 185000 ) ;
    - PLACEMENT RECT ( 17000 94000 ) ( 213000 101000 ) ;
    - PLACEMENT RECT ( 213000 10000 ) ( 219000 185000 ) ;
END BLOCKAGES
END DESIGN
