VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pkda ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 160000 100000 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 291 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 15120 FS DO 291 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 10080 18900 N DO 291 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 10080 22680 FS DO 291 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 10080 26460 N DO 291 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 10080 30240 FS DO 291 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 10080 34020 N DO 291 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 10080 37800 FS DO 291 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 10080 41580 N DO 291 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 10080 45360 FS DO 291 BY 1 STEP 480 0 ;
ROW ROW_10 CoreSite 10080 49140 N DO 291 BY 1 STEP 480 0 ;
ROW ROW_11 CoreSite 10080 52920 FS DO 291 BY 1 STEP 480 0 ;
ROW ROW_12 CoreSite 10080 56700 N DO 291 BY 1 STEP 480 0 ;
ROW ROW_13 CoreSite 10080 60480 FS DO 291 BY 1 STEP 480 0 ;
ROW ROW_14 CoreSite 10080 64260 N DO 291 BY 1 STEP 480 0 ;
ROW ROW_15 CoreSite 10080 68040 FS DO 291 BY 1 STEP 480 0 ;
ROW ROW_16 CoreSite 10080 71820 N DO 291 BY 1 STEP 480 0 ;
ROW ROW_17 CoreSite 10080 75600 FS DO 291 BY 1 STEP 480 0 ;
ROW ROW_18 CoreSite 10080 79380 N DO 291 BY 1 STEP 480 0 ;
ROW ROW_19 CoreSite 10080 83160 FS DO 291 BY 1 STEP 480 0 ;
TRACKS X 480 DO 333 STEP 480 LAYER Metal1 ;
TRACKS Y 480 DO 208 STEP 480 LAYER Metal1 ;
TRACKS X 420 DO 380 STEP 420 LAYER Metal2 ;
TRACKS Y 420 DO 237 STEP 420 LAYER Metal2 ;
TRACKS X 480 DO 333 STEP 480 LAYER Metal3 ;
TRACKS Y 480 DO 208 STEP 480 LAYER Metal3 ;
TRACKS X 420 DO 380 STEP 420 LAYER Metal4 ;
TRACKS Y 420 DO 237 STEP 420 LAYER Metal4 ;
TRACKS X 3480 DO 45 STEP 3480 LAYER Metal5 ;
TRACKS Y 480 DO 208 STEP 480 LAYER Metal5 ;
TRACKS X 1460 DO 70 STEP 2280 LAYER TopMetal1 ;
TRACKS Y 1460 DO 43 STEP 2280 LAYER TopMetal1 ;
TRACKS X 2000 DO 40 STEP 4000 LAYER TopMetal2 ;
TRACKS Y 2000 DO 25 STEP 4000 LAYER TopMetal2 ;
COMPONENTS 25 ;
    - tie sg13g2_tiehi + PLACED ( 67200 37800 ) FS ;
    - u_chain.flop_reg\[0\] sg13g2_sdfrbpq_1 + PLACED ( 43680 41580 ) N ;
    - u_chain.flop_reg\[10\] sg13g2_sdfrbpq_1 + PLACED ( 90720 41580 ) N ;
    - u_chain.flop_reg\[11\] sg13g2_sdfrbpq_1 + PLACED ( 50400 37800 ) FS ;
    - u_chain.flop_reg\[12\] sg13g2_sdfrbpq_1 + PLACED ( 48960 45360 ) FS ;
    - u_chain.flop_reg\[13\] sg13g2_sdfrbpq_1 + PLACED ( 48960 49140 ) N ;
    - u_chain.flop_reg\[14\] sg13g2_sdfrbpq_1 + PLACED ( 50880 52920 ) FS ;
    - u_chain.flop_reg\[15\] sg13g2_sdfrbpq_1 + PLACED ( 54720 56700 ) N ;
    - u_chain.flop_reg\[16\] sg13g2_sdfrbpq_1 + PLACED ( 61440 60480 ) FS ;
    - u_chain.flop_reg\[17\] sg13g2_sdfrbpq_1 + PLACED ( 70080 52920 ) FS ;
    - u_chain.flop_reg\[18\] sg13g2_sdfrbpq_1 + PLACED ( 73440 56700 ) N ;
    - u_chain.flop_reg\[19\] sg13g2_sdfrbpq_1 + PLACED ( 86400 60480 ) FS ;
    - u_chain.flop_reg\[1\] sg13g2_sdfrbpq_1 + PLACED ( 50400 30240 ) FS ;
    - u_chain.flop_reg\[20\] sg13g2_sdfrbpq_1 + PLACED ( 90240 56700 ) N ;
    - u_chain.flop_reg\[21\] sg13g2_sdfrbpq_1 + PLACED ( 92160 52920 ) FS ;
    - u_chain.flop_reg\[22\] sg13g2_sdfrbpq_1 + PLACED ( 93120 49140 ) N ;
    - u_chain.flop_reg\[23\] sg13g2_sdfrbpq_1 + PLACED ( 95040 64260 ) N ;
    - u_chain.flop_reg\[2\] sg13g2_sdfrbpq_1 + PLACED ( 52320 34020 ) N ;
    - u_chain.flop_reg\[3\] sg13g2_sdfrbpq_1 + PLACED ( 60480 41580 ) N ;
    - u_chain.flop_reg\[4\] sg13g2_sdfrbpq_1 + PLACED ( 69120 34020 ) N ;
    - u_chain.flop_reg\[5\] sg13g2_sdfrbpq_1 + PLACED ( 72960 37800 ) FS ;
    - u_chain.flop_reg\[6\] sg13g2_sdfrbpq_1 + PLACED ( 85920 30240 ) FS ;
    - u_chain.flop_reg\[7\] sg13g2_sdfrbpq_1 + PLACED ( 89760 37800 ) FS ;
    - u_chain.flop_reg\[8\] sg13g2_sdfrbpq_1 + PLACED ( 91680 34020 ) N ;
    - u_chain.flop_reg\[9\] sg13g2_sdfrbpq_1 + PLACED ( 91680 45360 ) FS ;
END COMPONENTS
PINS 4 ;
    - clk_smp + NET clk_smp + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 78540 99640 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 81060 99640 ) N ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 79380 99640 ) N ;
    - scan_out + NET q23 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 80220 99640 ) N ;
END PINS
NETS 28 ;
    - clk_smp ( PIN clk_smp ) ( u_chain.flop_reg\[9\] CLK ) ( u_chain.flop_reg\[8\] CLK ) ( u_chain.flop_reg\[7\] CLK ) ( u_chain.flop_reg\[6\] CLK ) ( u_chain.flop_reg\[5\] CLK ) ( u_chain.flop_reg\[4\] CLK )
      ( u_chain.flop_reg\[3\] CLK ) ( u_chain.flop_reg\[2\] CLK ) ( u_chain.flop_reg\[23\] CLK ) ( u_chain.flop_reg\[22\] CLK ) ( u_chain.flop_reg\[21\] CLK ) ( u_chain.flop_reg\[20\] CLK ) ( u_chain.flop_reg\[1\] CLK ) ( u_chain.flop_reg\[19\] CLK )
      ( u_chain.flop_reg\[18\] CLK ) ( u_chain.flop_reg\[17\] CLK ) ( u_chain.flop_reg\[16\] CLK ) ( u_chain.flop_reg\[15\] CLK ) ( u_chain.flop_reg\[14\] CLK ) ( u_chain.flop_reg\[13\] CLK ) ( u_chain.flop_reg\[12\] CLK ) ( u_chain.flop_reg\[11\] CLK )
      ( u_chain.flop_reg\[10\] CLK ) ( u_chain.flop_reg\[0\] CLK ) + USE SIGNAL ;
    - one ( u_chain.flop_reg\[9\] RESET_B ) ( u_chain.flop_reg\[8\] RESET_B ) ( u_chain.flop_reg\[7\] RESET_B ) ( u_chain.flop_reg\[6\] RESET_B ) ( u_chain.flop_reg\[5\] RESET_B ) ( u_chain.flop_reg\[4\] RESET_B ) ( u_chain.flop_reg\[3\] RESET_B )
      ( u_chain.flop_reg\[2\] RESET_B ) ( u_chain.flop_reg\[23\] RESET_B ) ( u_chain.flop_reg\[22\] RESET_B ) ( u_chain.flop_reg\[21\] RESET_B ) ( u_chain.flop_reg\[20\] RESET_B ) ( u_chain.flop_reg\[1\] RESET_B ) ( u_chain.flop_reg\[19\] RESET_B ) ( u_chain.flop_reg\[18\] RESET_B )
      ( u_chain.flop_reg\[17\] RESET_B ) ( u_chain.flop_reg\[16\] RESET_B ) ( u_chain.flop_reg\[15\] RESET_B ) ( u_chain.flop_reg\[14\] RESET_B ) ( u_chain.flop_reg\[13\] RESET_B ) ( u_chain.flop_reg\[12\] RESET_B ) ( u_chain.flop_reg\[11\] RESET_B ) ( u_chain.flop_reg\[10\] RESET_B )
      ( u_chain.flop_reg\[0\] RESET_B ) ( tie L_HI ) + USE SIGNAL ;
    - q0 ( u_chain.flop_reg\[1\] SCD ) ( u_chain.flop_reg\[0\] Q ) ( u_chain.flop_reg\[0\] D ) + USE SIGNAL ;
    - q1 ( u_chain.flop_reg\[2\] SCD ) ( u_chain.flop_reg\[1\] Q ) ( u_chain.flop_reg\[1\] D ) + USE SIGNAL ;
    - q10 ( u_chain.flop_reg\[11\] SCD ) ( u_chain.flop_reg\[10\] Q ) ( u_chain.flop_reg\[10\] D ) + USE SIGNAL ;
    - q11 ( u_chain.flop_reg\[12\] SCD ) ( u_chain.flop_reg\[11\] Q ) ( u_chain.flop_reg\[11\] D ) + USE SIGNAL ;
    - q12 ( u_chain.flop_reg\[13\] SCD ) ( u_chain.flop_reg\[12\] Q ) ( u_chain.flop_reg\[12\] D ) + USE SIGNAL ;
    - q13 ( u_chain.flop_reg\[14\] SCD ) ( u_chain.flop_reg\[13\] Q ) ( u_chain.flop_reg\[13\] D ) + USE SIGNAL ;
    - q14 ( u_chain.flop_reg\[15\] SCD ) ( u_chain.flop_reg\[14\] Q ) ( u_chain.flop_reg\[14\] D ) + USE SIGNAL ;
    - q15 ( u_chain.flop_reg\[16\] SCD ) ( u_chain.flop_reg\[15\] Q ) ( u_chain.flop_reg\[15\] D ) + USE SIGNAL ;
    - q16 ( u_chain.flop_reg\[17\] SCD ) ( u_chain.flop_reg\[16\] Q ) ( u_chain.flop_reg\[16\] D ) + USE SIGNAL ;
    - q17 ( u_chain.flop_reg\[18\] SCD ) ( u_chain.flop_reg\[17\] Q ) ( u_chain.flop_reg\[17\] D ) + USE SIGNAL ;
    - q18 ( u_chain.flop_reg\[19\] SCD ) ( u_chain.flop_reg\[18\] Q ) ( u_chain.flop_reg\[18\] D ) + USE SIGNAL ;
    - q19 ( u_chain.flop_reg\[20\] SCD ) ( u_chain.flop_reg\[19\] Q ) ( u_chain.flop_reg\[19\] D ) + USE SIGNAL ;
    - q2 ( u_chain.flop_reg\[3\] SCD ) ( u_chain.flop_reg\[2\] Q ) ( u_chain.flop_reg\[2\] D ) + USE SIGNAL ;
    - q20 ( u_chain.flop_reg\[21\] SCD ) ( u_chain.flop_reg\[20\] Q ) ( u_chain.flop_reg\[20\] D ) + USE SIGNAL ;
    - q21 ( u_chain.flop_reg\[22\] SCD ) ( u_chain.flop_reg\[21\] Q ) ( u_chain.flop_reg\[21\] D ) + USE SIGNAL ;
    - q22 ( u_chain.flop_reg\[23\] SCD ) ( u_chain.flop_reg\[22\] Q ) ( u_chain.flop_reg\[22\] D ) + USE SIGNAL ;
    - q23 ( PIN scan_out ) ( u_chain.flop_reg\[23\] Q ) ( u_chain.flop_reg\[23\] D ) + USE SIGNAL ;
    - q3 ( u_chain.flop_reg\[4\] SCD ) ( u_chain.flop_reg\[3\] Q ) ( u_chain.flop_reg\[3\] D ) + USE SIGNAL ;
    - q4 ( u_chain.flop_reg\[5\] SCD ) ( u_chain.flop_reg\[4\] Q ) ( u_chain.flop_reg\[4\] D ) + USE SIGNAL ;
    - q5 ( u_chain.flop_reg\[6\] SCD ) ( u_chain.flop_reg\[5\] Q ) ( u_chain.flop_reg\[5\] D ) + USE SIGNAL ;
    - q6 ( u_chain.flop_reg\[7\] SCD ) ( u_chain.flop_reg\[6\] Q ) ( u_chain.flop_reg\[6\] D ) + USE SIGNAL ;
    - q7 ( u_chain.flop_reg\[8\] SCD ) ( u_chain.flop_reg\[7\] Q ) ( u_chain.flop_reg\[7\] D ) + USE SIGNAL ;
    - q8 ( u_chain.flop_reg\[9\] SCD ) ( u_chain.flop_reg\[8\] Q ) ( u_chain.flop_reg\[8\] D ) + USE SIGNAL ;
    - q9 ( u_chain.flop_reg\[9\] Q ) ( u_chain.flop_reg\[9\] D ) ( u_chain.flop_reg\[10\] SCD ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_chain.flop_reg\[9\] SCE ) ( u_chain.flop_reg\[8\] SCE ) ( u_chain.flop_reg\[7\] SCE ) ( u_chain.flop_reg\[6\] SCE ) ( u_chain.flop_reg\[5\] SCE ) ( u_chain.flop_reg\[4\] SCE )
      ( u_chain.flop_reg\[3\] SCE ) ( u_chain.flop_reg\[2\] SCE ) ( u_chain.flop_reg\[23\] SCE ) ( u_chain.flop_reg\[22\] SCE ) ( u_chain.flop_reg\[21\] SCE ) ( u_chain.flop_reg\[20\] SCE ) ( u_chain.flop_reg\[1\] SCE ) ( u_chain.flop_reg\[19\] SCE )
      ( u_chain.flop_reg\[18\] SCE ) ( u_chain.flop_reg\[17\] SCE ) ( u_chain.flop_reg\[16\] SCE ) ( u_chain.flop_reg\[15\] SCE ) ( u_chain.flop_reg\[14\] SCE ) ( u_chain.flop_reg\[13\] SCE ) ( u_chain.flop_reg\[12\] SCE ) ( u_chain.flop_reg\[11\] SCE )
      ( u_chain.flop_reg\[10\] SCE ) ( u_chain.flop_reg\[0\] SCE ) + USE SIGNAL ;
    - scan_in ( PIN scan_in ) ( u_chain.flop_reg\[0\] SCD ) + USE SIGNAL ;
END NETS
END DESIGN
