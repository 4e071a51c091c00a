VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO mmu_slice
  FOREIGN mmu_slice 0 0 ;
  CLASS BLOCK ;
  SIZE 10 BY 9 ;
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  9.916 1.392 10 1.416 ;
    END
  END a
  PIN b
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 2.112 0.084 2.136 ;
    END
  END b
  PIN d
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.992 7.916 5.016 8 ;
    END
  END d
  PIN VDD
    DIRECTION INPUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  1 3.856 9 4.144 ;
    END
  END VDD
END mmu_slice

END LIBRARY
