VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dpd_phase ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 2 ;
- flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 2000 540 ) FS ;
- flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 6000 540 ) FS ;
END COMPONENTS
PINS 2 ;
- test_si[0] + NET test_si[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 10000 0 ) N ;
- test_so[0] + NET test_so[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 11000 0 ) N ;
END PINS
NETS 3 ;
- test_si[0] ( PIN test_si[0] ) ( flop_0 SI ) ;
- chain_0_1 ( flop_0 QN ) ( flop_1 SI ) ;
- test_so[0] ( PIN test_so[0] ) ( flop_1 QN ) ;
END NETS
END DESIGN
