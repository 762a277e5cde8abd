VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO spmv_lane
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 116.000 BY 94.000 ;
  SYMMETRY X Y ;
END spmv_lane

MACRO spmv_reduce
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 38.000 BY 193.000 ;
  SYMMETRY X Y ;
END spmv_reduce

END LIBRARY
