VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO mmu_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 179.226 BY 71.28 ;
END mmu_slice

END LIBRARY
