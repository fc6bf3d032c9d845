VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO omu_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 180 BY 124 ;
END omu_slice
END LIBRARY
