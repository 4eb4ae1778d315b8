VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pkda ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1700160 1000020 ) ;
ROW ROW_0 CoreSite 7680 7560 N DO 3510 BY 1 STEP 480 0 ;
ROW ROW_263 CoreSite 7680 1001700 FS DO 3510 BY 1 STEP 480 0 ;
COMPONENTS 3 ;
    - u_bank RM_IHPSG13_1P_64x64_c2_bm_bist + PLACED ( 900000 600000 ) W ;
    - u_gate sg13g2_nand2_1 + PLACED ( 100320 102060 ) N ;
    - u_flop sg13g2_sdfrbpq_1 + PLACED ( 800160 400680 ) N ;
END COMPONENTS
PINS 4 ;
    - clk_smp + NET clk_smp + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -150 -150 ) ( 150 150 )
        + PLACED ( 150 100800 ) N ;
    - adc_turn + NET adc_turn + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -150 -150 ) ( 150 150 )
        + PLACED ( 1700010 800100 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -150 -150 ) ( 150 150 )
        + PLACED ( 1000320 150 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -150 -150 ) ( 150 150 )
        + PLACED ( 1100160 150 ) N ;
END PINS
NETS 4 ;
    - clk_smp ( PIN clk_smp ) ( u_flop CLK ) ;
    - adc_turn ( PIN adc_turn ) ( u_gate A ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_flop SCD ) ;
    - scan_out[0] ( PIN scan_out[0] ) ;
END NETS
END DESIGN
