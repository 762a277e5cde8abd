VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO spmv_lane
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 95.000 BY 84.000 ;
  SYMMETRY X Y ;
END spmv_lane

MACRO spmv_reduce
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 46.000 BY 175.000 ;
  SYMMETRY X Y ;
END spmv_reduce

END LIBRARY
