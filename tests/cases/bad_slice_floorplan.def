VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mmu_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 58320 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 1830 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 57510 FS DO 1830 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
- u_way0 fakeram7_256x34 + FIXED ( 40000 540 ) E ;
- u_plain DFFHQNx1_ASAP7_75t_R + PLACED ( 10000 540 ) N ;
- u_scan SDFHx1_ASAP7_75t_R + PLACED ( 45000 540 ) N ;
END COMPONENTS
PINS 3 ;
- s_axi_awid[0] + NET s_axi_awid[0] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 -12 ) ( 12 12 )
    + PLACED ( 99988 20016 ) W ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M7 ( -16 -16 ) ( 16 16 )
    + PLACED ( 50000 58304 ) S ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -12 ) ( 12 12 )
    + PLACED ( 52000 58308 ) S ;
END PINS
NETS 3 ;
- s_axi_awid[0] ( PIN s_axi_awid[0] ) ( u_plain D ) + USE SIGNAL ;
- scan_in[0] ( PIN scan_in[0] ) + USE SIGNAL ;
- scan_out[0] ( PIN scan_out[0] ) ( u_scan QN ) + USE SIGNAL ;
END NETS
END DESIGN
