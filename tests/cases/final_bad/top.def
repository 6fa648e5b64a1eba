VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN trona_dpd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 350000 175000 ) ;
COMPONENTS 12 ;
- u_phase0 dpd_phase + FIXED ( 58064 107500 ) N ;
- u_phase1 dpd_phase + FIXED ( 210032 107500 ) FN ;
- u_phase2 dpd_phase + FIXED ( 58064 0 ) FS ;
- u_phase3 dpd_phase + FIXED ( 210032 0 ) FS ;
- u_capture0.u_macro fakeram_256x128 + FIXED ( 0 91000 ) FN ;
- u_capture1.u_macro fakeram_256x128 + FIXED ( 0 0 ) N ;
- u_staging.u_macro fakeram_256x64 + FIXED ( 40000 20000 ) N ;
- keep_out_buffer BUFx2_ASAP7_75t_R + PLACED ( 220000 80000 ) N ;
- apb_flop SDFHx1_ASAP7_75t_R + PLACED ( 30000 5000 ) N ;
- core_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 34000 5000 ) N ;
- core_flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 38000 5000 ) N ;
- hold1 BUFx2_ASAP7_75t_R + PLACED ( 42000 5000 ) N ;
END COMPONENTS
PINS 7 ;
- in_data[0] + NET in_data[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M6 ( -500 -32 ) ( 0 32 ) + PLACED ( 350000 87500 ) N ;
- in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M6 ( 0 -32 ) ( 500 32 ) + PLACED ( 0 88500 ) N ;
- out_valid + NET out_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -500 -32 ) ( 0 32 ) + PLACED ( 350000 86500 ) N ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK
  + LAYER M5 ( -12 0 ) ( 12 500 ) + PLACED ( 50000 0 ) N ;
- pclk + NET pclk + DIRECTION INPUT + USE CLOCK
  + LAYER M5 ( -12 0 ) ( 12 500 ) + PLACED ( 51000 0 ) N ;
- test_si[0] + NET test_si[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 500 ) + PLACED ( 52000 0 ) N ;
- test_so[0] + NET test_so[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M7 ( -32 0 ) ( 32 500 ) + PLACED ( 53000 0 ) N ;
END PINS
SPECIALNETS 1 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED M5 120 ( 230000 0 ) ( 230000 175000 )
    NEW M8 400 ( 0 87500 ) ( 350000 87500 ) ;
END SPECIALNETS
NETS 11 ;
- clk ( PIN clk ) ( core_flop_0 CLK ) ( core_flop_1 CLK ) ( u_capture0.u_macro clk ) ( u_capture1.u_macro clk )
  ( u_staging.u_macro clk ) ( u_phase0 clk ) ;
- pclk ( PIN pclk ) ( apb_flop CLK ) ;
- test_si[0] ( PIN test_si[0] ) ( apb_flop SI ) ;
- chain_0_1 ( apb_flop QN ) ( core_flop_0 SI ) ;
- test_so[0] ( PIN test_so[0] ) ( core_flop_0 QN ) ;
- capture_read ( u_capture0.u_macro rd_out[0] ) ( u_capture1.u_macro rd_out[0] ) ( core_flop_1 D ) ;
- staging_read ( u_staging.u_macro rd_out[0] ) ( core_flop_0 D ) ;
- crossing ( keep_out_buffer Y ) ( core_flop_1 SE )
  + ROUTED M2 ( 200000 90000 ) ( 230000 90000 ) ;
- in_data[0] ( PIN in_data[0] ) ( keep_out_buffer A ) ;
- in_valid ( PIN in_valid ) ( core_flop_1 SI ) ;
- out_valid ( PIN out_valid ) ( core_flop_1 QN ) ;
END NETS
END DESIGN
