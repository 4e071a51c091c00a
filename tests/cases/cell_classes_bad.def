VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mmu_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5400 ) ;
COMPONENTS 6 ;
    - _100_ INVx1_ASAP7_75t_R ;
    - state_q SDFHx1_ASAP7_75t_R ;
    - input1 BUFx2_ASAP7_75t_R ;
    - hold2 BUFx2_ASAP7_75t_R ;
    - TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_R ;
    - spare_buffer_0 BUFx2_ASAP7_75t_R ;
END COMPONENTS
END DESIGN
