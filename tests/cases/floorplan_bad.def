VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pfu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 215568 135540 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 9990 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 60000 99900 N DO 600 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
- u_tag_lookup.u_tag0.u_macro fakeram7_64x21 + FIXED ( 20000 2000 ) E ;
- stray_buffer BUFx2_ASAP7_75t_SL + PLACED ( 86022 74034 ) N ;
- corridor_buffer BUFx2_ASAP7_75t_SL + PLACED ( 81000 99900 ) N ;
- tap_in_row TAPCELL_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
END COMPONENTS
PINS 4 ;
- rs_valid + NET rs_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 10000 ) N ;
- m_axi_arvalid + NET m_axi_arvalid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 5000 0 ) N ;
- tc_valid + NET tc_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 81000 135540 ) N ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 5000 ) N ;
END PINS
BLOCKAGES 1 ;
- PLACEMENT RECT ( 11000 9000 ) ( 15000 13000 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
- VDD
  + ROUTED M2 18 + SHAPE FOLLOWPIN ( 60000 99900 ) ( 92400 99900 )
  + USE POWER ;
END SPECIALNETS
NETS 4 ;
- rs_valid ( PIN rs_valid ) ;
- m_axi_arvalid ( PIN m_axi_arvalid ) ;
- tc_valid ( PIN tc_valid ) ( stray_buffer A ) ( corridor_buffer A )
  + ROUTED M3 ( 81009 100500 ) ( * 120000 ) VIA34 ;
- clk ( PIN clk ) ;
END NETS
END DESIGN
