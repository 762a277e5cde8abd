VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spmv_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 307000 204000 ) ;
COMPONENTS 5 ;
    - u_lane0 spmv_lane + FIXED ( 14000 107000 ) N ;
    - u_lane1 spmv_lane + FIXED ( 135000 107000 ) N ;
    - u_lane2 spmv_lane + FIXED ( 14000 8000 ) FS ;
    - u_lane3 spmv_lane + FIXED ( 135000 8000 ) FS ;
    - u_reduce spmv_reduce + FIXED ( 256000 8000 ) N ;
END COMPONENTS
BLOCKAGES 3 ;
    - PLACEMENT RECT ( 130000 8000 ) ( 135000 201000 ) ;
    - PLACEMENT RECT ( 14000 102000 ) ( 251000 107000 ) ;
    - PLACEMENT RECT ( 251000 8000 ) ( 256000 201000 ) ;
END BLOCKAGES
END DESIGN
