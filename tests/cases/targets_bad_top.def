VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mmu_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 374220 330000 ) ;
COMPONENTS 4 ;
    - u_slice0 mmu_slice + FIXED ( 5760 251840 ) N ;
    - u_slice1 mmu_slice + FIXED ( 5760 169060 ) N ;
    - u_slice2 mmu_slice + FIXED ( 5760 82780 ) N ;
    - u_slice3 mmu_slice + FIXED ( 5760 0 ) N ;
END COMPONENTS
END DESIGN
