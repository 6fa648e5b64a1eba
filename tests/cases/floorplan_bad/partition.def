VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dpd_phase ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 43200 43200 ) ;
ROW ROW_0 asap7sc7p5t 432 540 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 432 810 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 432 1080 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 432 1350 N DO 700 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
- u_tap0_gain fakeregfile_64x64 + FIXED ( 2000 2000 ) N ;
- flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 20000 540 ) FS ;
- flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 20500 540 ) FS ;
- flop_2 SDFHx1_ASAP7_75t_R + PLACED ( 30000 810 ) N ;
END COMPONENTS
PINS 6 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK
  + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 21600 0 ) N ;
- test_si[0] + NET test_si[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 38000 0 ) N ;
- test_so[0] + NET test_so[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 5000 0 ) N ;
- test_si[1] + NET test_si[1] + DIRECTION INPUT + USE SIGNAL
  + LAYER M3 ( -12 0 ) ( 12 200 ) + PLACED ( 39000 0 ) N ;
- test_so[1] + NET test_so[1] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 -200 ) ( 12 0 ) + PLACED ( 40000 43200 ) S ;
- out_valid + NET out_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 41000 0 ) N ;
END PINS
SPECIALNETS 1 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED M7 800 ( 10000 0 ) ( 10000 43200 ) ;
END SPECIALNETS
NETS 6 ;
- clk ( PIN clk ) ( flop_0 CLK ) ( flop_1 CLK ) ( flop_2 CLK ) ;
- test_si[0] ( PIN test_si[0] ) ( flop_0 SI ) ;
- chain_0_1 ( flop_0 QN ) ( flop_1 SI ) ;
- test_so[0] ( PIN test_so[0] ) ( flop_1 QN ) ;
- test_si[1] ( PIN test_si[1] ) ( flop_2 SI ) ;
- out_valid ( PIN out_valid ) ;
END NETS
END DESIGN
