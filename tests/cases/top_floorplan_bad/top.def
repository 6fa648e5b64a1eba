VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN trona_dpd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 320000 175000 ) ;
COMPONENTS 11 ;
- u_phase0 dpd_phase + FIXED ( 20000 107500 ) N ;
- u_phase1 dpd_phase + FIXED ( 178000 107500 ) FN ;
- u_phase2 dpd_phase + FIXED ( 20000 0 ) FS ;
- u_phase3 dpd_phase + FIXED ( 178000 0 ) N ;
- u_capture0.u_macro fakeram_256x128 + FIXED ( 0 90000 ) N ;
- u_capture1.u_macro fakeram_256x128 + FIXED ( 0 0 ) FN ;
- keep_out_buffer BUFx2_ASAP7_75t_R + PLACED ( 200000 80000 ) N ;
- flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 30000 80000 ) N ;
- flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 34000 80000 ) N ;
- flop_2 SDFHx1_ASAP7_75t_R + PLACED ( 38000 80000 ) N ;
- flop_3 SDFHx1_ASAP7_75t_R + PLACED ( 42000 80000 ) N ;
END COMPONENTS
PINS 11 ;
- in_data[0] + NET in_data[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M6 ( 0 -32 ) ( 500 32 ) + PLACED ( 0 87500 ) N ;
- in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 40000 0 ) N ;
- out_valid + NET out_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M6 ( 0 -32 ) ( 500 32 ) + PLACED ( 0 60000 ) N ;
- out_data[0] + NET out_data[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M8 ( -500 -32 ) ( 0 32 ) + PLACED ( 320000 87500 ) N ;
- apb_psel + NET apb_psel + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -200 ) ( 12 0 ) + PLACED ( 50000 175000 ) N ;
- spare + NET spare + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 52000 0 ) N ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK
  + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 54000 0 ) N ;
- test_si[0] + NET test_si[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 56000 0 ) N ;
- test_si[1] + NET test_si[1] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 58000 0 ) N ;
- test_so[0] + NET test_so[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 60000 0 ) N ;
- test_so[1] + NET test_so[1] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 62000 0 ) N ;
END PINS
BLOCKAGES 7 ;
- PLACEMENT RECT ( 193000 72500 ) ( 223000 102500 ) ;
- LAYER M1 RECT ( 193000 72500 ) ( 223000 102500 ) ;
- LAYER M2 RECT ( 193000 72500 ) ( 223000 102500 ) ;
- LAYER M3 RECT ( 193000 72500 ) ( 223000 102500 ) ;
- LAYER M4 RECT ( 193000 72500 ) ( 223000 102500 ) ;
- LAYER M5 RECT ( 193000 72500 ) ( 223000 102500 ) ;
- LAYER M6 RECT ( 193000 72500 ) ( 223000 102500 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED M5 120 ( 208000 0 ) ( 208000 175000 ) ;
END SPECIALNETS
NETS 15 ;
- clk ( PIN clk ) ( flop_0 CLK ) ( flop_1 CLK ) ( flop_2 CLK ) ( flop_3 CLK ) ( u_phase0 clk ) ;
- test_si[0] ( PIN test_si[0] ) ( flop_0 SI ) ;
- chain_0_1 ( flop_0 QN ) ( flop_1 SI ) ;
- chain_0_2 ( flop_1 QN ) ( flop_2 SI ) ;
- test_so[0] ( PIN test_so[0] ) ( flop_2 QN ) ;
- test_si[1] ( PIN test_si[1] ) ( flop_3 SI ) ;
- test_so[1] ( PIN test_so[1] ) ( flop_3 QN ) ;
- crossing ( keep_out_buffer Y ) + ROUTED M2 ( 185000 90000 ) ( 230000 90000 ) ;
- high ( keep_out_buffer A ) + ROUTED M8 ( 100000 100000 ) ( 120000 100000 ) ;
- in_data[0] ( PIN in_data[0] ) ;
- in_valid ( PIN in_valid ) ;
- out_valid ( PIN out_valid ) ;
- out_data[0] ( PIN out_data[0] ) ;
- apb_psel ( PIN apb_psel ) ;
- spare ( PIN spare ) ;
END NETS
END DESIGN
