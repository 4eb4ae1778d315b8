VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pkda ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 960000 600000 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 1958 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 15120 FS DO 1958 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 10080 18900 N DO 1958 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 10080 22680 FS DO 1958 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 10080 26460 N DO 1958 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 10080 30240 FS DO 1958 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 10080 34020 N DO 1958 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 10080 37800 FS DO 1958 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 10080 41580 N DO 1958 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 10080 45360 FS DO 1958 BY 1 STEP 480 0 ;
ROW ROW_10 CoreSite 10080 49140 N DO 1958 BY 1 STEP 480 0 ;
ROW ROW_11 CoreSite 10080 52920 FS DO 1958 BY 1 STEP 480 0 ;
ROW ROW_12 CoreSite 10080 56700 N DO 1958 BY 1 STEP 480 0 ;
ROW ROW_13 CoreSite 10080 60480 FS DO 1958 BY 1 STEP 480 0 ;
ROW ROW_14 CoreSite 10080 64260 N DO 1958 BY 1 STEP 480 0 ;
ROW ROW_15 CoreSite 10080 68040 FS DO 1958 BY 1 STEP 480 0 ;
ROW ROW_16 CoreSite 10080 71820 N DO 1958 BY 1 STEP 480 0 ;
ROW ROW_17 CoreSite 10080 75600 FS DO 1958 BY 1 STEP 480 0 ;
ROW ROW_18 CoreSite 10080 79380 N DO 1958 BY 1 STEP 480 0 ;
ROW ROW_19 CoreSite 10080 83160 FS DO 1958 BY 1 STEP 480 0 ;
ROW ROW_20 CoreSite 10080 86940 N DO 1958 BY 1 STEP 480 0 ;
ROW ROW_21 CoreSite 10080 90720 FS DO 1958 BY 1 STEP 480 0 ;
ROW ROW_22 CoreSite 10080 94500 N DO 1958 BY 1 STEP 480 0 ;
ROW ROW_23 CoreSite 10080 98280 FS DO 1958 BY 1 STEP 480 0 ;
ROW ROW_24 CoreSite 10080 102060 N DO 1958 BY 1 STEP 480 0 ;
ROW ROW_25 CoreSite 10080 105840 FS DO 1958 BY 1 STEP 480 0 ;
ROW ROW_26 CoreSite 10080 109620 N DO 1958 BY 1 STEP 480 0 ;
ROW ROW_27 CoreSite 10080 113400 FS DO 1958 BY 1 STEP 480 0 ;
ROW ROW_28 CoreSite 10080 117180 N DO 1958 BY 1 STEP 480 0 ;
ROW ROW_29 CoreSite 10080 120960 FS DO 1958 BY 1 STEP 480 0 ;
ROW ROW_30 CoreSite 10080 124740 N DO 1958 BY 1 STEP 480 0 ;
ROW ROW_31 CoreSite 10080 128520 FS DO 1958 BY 1 STEP 480 0 ;
ROW ROW_32 CoreSite 10080 132300 N DO 1958 BY 1 STEP 480 0 ;
ROW ROW_33 CoreSite 10080 136080 FS DO 1958 BY 1 STEP 480 0 ;
ROW ROW_34 CoreSite 10080 139860 N DO 1958 BY 1 STEP 480 0 ;
ROW ROW_35 CoreSite 10080 143640 FS DO 1958 BY 1 STEP 480 0 ;
ROW ROW_36 CoreSite 10080 147420 N DO 1958 BY 1 STEP 480 0 ;
ROW ROW_37 CoreSite 10080 151200 FS DO 1958 BY 1 STEP 480 0 ;
ROW ROW_38 CoreSite 10080 154980 N DO 1958 BY 1 STEP 480 0 ;
ROW ROW_39 CoreSite 10080 158760 FS DO 1958 BY 1 STEP 480 0 ;
ROW ROW_40 CoreSite 10080 162540 N DO 1958 BY 1 STEP 480 0 ;
ROW ROW_41 CoreSite 10080 166320 FS DO 1958 BY 1 STEP 480 0 ;
ROW ROW_42 CoreSite 10080 170100 N DO 1958 BY 1 STEP 480 0 ;
ROW ROW_43 CoreSite 10080 173880 FS DO 1958 BY 1 STEP 480 0 ;
ROW ROW_44 CoreSite 10080 177660 N DO 1958 BY 1 STEP 480 0 ;
ROW ROW_45 CoreSite 10080 181440 FS DO 1958 BY 1 STEP 480 0 ;
ROW ROW_46 CoreSite 10080 185220 N DO 1958 BY 1 STEP 480 0 ;
ROW ROW_47 CoreSite 10080 189000 FS DO 1958 BY 1 STEP 480 0 ;
ROW ROW_48 CoreSite 10080 192780 N DO 1958 BY 1 STEP 480 0 ;
ROW ROW_49 CoreSite 10080 196560 FS DO 1958 BY 1 STEP 480 0 ;
ROW ROW_50 CoreSite 10080 200340 N DO 1958 BY 1 STEP 480 0 ;
ROW ROW_51 CoreSite 10080 204120 FS DO 1958 BY 1 STEP 480 0 ;
ROW ROW_52 CoreSite 10080 207900 N DO 1958 BY 1 STEP 480 0 ;
ROW ROW_53 CoreSite 10080 211680 FS DO 1958 BY 1 STEP 480 0 ;
ROW ROW_54 CoreSite 10080 215460 N DO 1958 BY 1 STEP 480 0 ;
ROW ROW_55 CoreSite 10080 219240 FS DO 1958 BY 1 STEP 480 0 ;
ROW ROW_56 CoreSite 10080 223020 N DO 1958 BY 1 STEP 480 0 ;
ROW ROW_57 CoreSite 10080 226800 FS DO 1958 BY 1 STEP 480 0 ;
ROW ROW_58 CoreSite 10080 230580 N DO 1958 BY 1 STEP 480 0 ;
ROW ROW_59 CoreSite 10080 234360 FS DO 1958 BY 1 STEP 480 0 ;
ROW ROW_60 CoreSite 10080 238140 N DO 1958 BY 1 STEP 480 0 ;
ROW ROW_61 CoreSite 10080 241920 FS DO 1958 BY 1 STEP 480 0 ;
ROW ROW_62 CoreSite 10080 245700 N DO 1958 BY 1 STEP 480 0 ;
ROW ROW_63 CoreSite 10080 249480 FS DO 1958 BY 1 STEP 480 0 ;
ROW ROW_64 CoreSite 10080 253260 N DO 1958 BY 1 STEP 480 0 ;
ROW ROW_65 CoreSite 10080 257040 FS DO 1958 BY 1 STEP 480 0 ;
ROW ROW_66 CoreSite 10080 260820 N DO 1958 BY 1 STEP 480 0 ;
ROW ROW_67 CoreSite 10080 264600 FS DO 1958 BY 1 STEP 480 0 ;
ROW ROW_68 CoreSite 10080 268380 N DO 1958 BY 1 STEP 480 0 ;
ROW ROW_69 CoreSite 10080 272160 FS DO 1958 BY 1 STEP 480 0 ;
ROW ROW_70 CoreSite 10080 275940 N DO 1958 BY 1 STEP 480 0 ;
ROW ROW_71 CoreSite 10080 279720 FS DO 1958 BY 1 STEP 480 0 ;
ROW ROW_72 CoreSite 10080 283500 N DO 1958 BY 1 STEP 480 0 ;
ROW ROW_73 CoreSite 10080 287280 FS DO 1958 BY 1 STEP 480 0 ;
ROW ROW_74 CoreSite 10080 291060 N DO 1958 BY 1 STEP 480 0 ;
ROW ROW_75 CoreSite 10080 294840 FS DO 1958 BY 1 STEP 480 0 ;
ROW ROW_76 CoreSite 10080 298620 N DO 1958 BY 1 STEP 480 0 ;
ROW ROW_77 CoreSite 10080 302400 FS DO 1958 BY 1 STEP 480 0 ;
ROW ROW_78 CoreSite 10080 306180 N DO 1958 BY 1 STEP 480 0 ;
ROW ROW_79 CoreSite 10080 309960 FS DO 1958 BY 1 STEP 480 0 ;
ROW ROW_80 CoreSite 10080 313740 N DO 1958 BY 1 STEP 480 0 ;
ROW ROW_81 CoreSite 10080 317520 FS DO 1958 BY 1 STEP 480 0 ;
ROW ROW_82 CoreSite 10080 321300 N DO 1958 BY 1 STEP 480 0 ;
ROW ROW_83 CoreSite 10080 325080 FS DO 1958 BY 1 STEP 480 0 ;
ROW ROW_84 CoreSite 10080 328860 N DO 1958 BY 1 STEP 480 0 ;
ROW ROW_85 CoreSite 10080 332640 FS DO 1958 BY 1 STEP 480 0 ;
ROW ROW_86 CoreSite 10080 336420 N DO 1958 BY 1 STEP 480 0 ;
ROW ROW_87 CoreSite 10080 340200 FS DO 1958 BY 1 STEP 480 0 ;
ROW ROW_88 CoreSite 10080 343980 N DO 1958 BY 1 STEP 480 0 ;
ROW ROW_89 CoreSite 10080 347760 FS DO 1958 BY 1 STEP 480 0 ;
ROW ROW_90 CoreSite 10080 351540 N DO 1958 BY 1 STEP 480 0 ;
ROW ROW_91 CoreSite 10080 355320 FS DO 1958 BY 1 STEP 480 0 ;
ROW ROW_92 CoreSite 10080 359100 N DO 1958 BY 1 STEP 480 0 ;
ROW ROW_93 CoreSite 10080 362880 FS DO 1958 BY 1 STEP 480 0 ;
ROW ROW_94 CoreSite 10080 366660 N DO 1958 BY 1 STEP 480 0 ;
ROW ROW_95 CoreSite 10080 370440 FS DO 1958 BY 1 STEP 480 0 ;
ROW ROW_96 CoreSite 10080 374220 N DO 1958 BY 1 STEP 480 0 ;
ROW ROW_97 CoreSite 10080 378000 FS DO 1958 BY 1 STEP 480 0 ;
ROW ROW_98 CoreSite 10080 381780 N DO 1958 BY 1 STEP 480 0 ;
ROW ROW_99 CoreSite 10080 385560 FS DO 1958 BY 1 STEP 480 0 ;
ROW ROW_100 CoreSite 10080 389340 N DO 1958 BY 1 STEP 480 0 ;
ROW ROW_101 CoreSite 10080 393120 FS DO 1958 BY 1 STEP 480 0 ;
ROW ROW_102 CoreSite 10080 396900 N DO 1958 BY 1 STEP 480 0 ;
ROW ROW_103 CoreSite 10080 400680 FS DO 1958 BY 1 STEP 480 0 ;
ROW ROW_104 CoreSite 10080 404460 N DO 1958 BY 1 STEP 480 0 ;
ROW ROW_105 CoreSite 10080 408240 FS DO 1958 BY 1 STEP 480 0 ;
ROW ROW_106 CoreSite 10080 412020 N DO 1958 BY 1 STEP 480 0 ;
ROW ROW_107 CoreSite 10080 415800 FS DO 1958 BY 1 STEP 480 0 ;
ROW ROW_108 CoreSite 10080 419580 N DO 1958 BY 1 STEP 480 0 ;
ROW ROW_109 CoreSite 10080 423360 FS DO 1958 BY 1 STEP 480 0 ;
ROW ROW_110 CoreSite 10080 427140 N DO 1958 BY 1 STEP 480 0 ;
ROW ROW_111 CoreSite 10080 430920 FS DO 1958 BY 1 STEP 480 0 ;
ROW ROW_112 CoreSite 10080 434700 N DO 1958 BY 1 STEP 480 0 ;
ROW ROW_113 CoreSite 10080 438480 FS DO 1958 BY 1 STEP 480 0 ;
ROW ROW_114 CoreSite 10080 442260 N DO 1958 BY 1 STEP 480 0 ;
ROW ROW_115 CoreSite 10080 446040 FS DO 1958 BY 1 STEP 480 0 ;
ROW ROW_116 CoreSite 10080 449820 N DO 1958 BY 1 STEP 480 0 ;
ROW ROW_117 CoreSite 10080 453600 FS DO 1958 BY 1 STEP 480 0 ;
ROW ROW_118 CoreSite 10080 457380 N DO 1958 BY 1 STEP 480 0 ;
ROW ROW_119 CoreSite 10080 461160 FS DO 1958 BY 1 STEP 480 0 ;
ROW ROW_120 CoreSite 10080 464940 N DO 1958 BY 1 STEP 480 0 ;
ROW ROW_121 CoreSite 10080 468720 FS DO 1958 BY 1 STEP 480 0 ;
ROW ROW_122 CoreSite 10080 472500 N DO 1958 BY 1 STEP 480 0 ;
ROW ROW_123 CoreSite 10080 476280 FS DO 1958 BY 1 STEP 480 0 ;
ROW ROW_124 CoreSite 10080 480060 N DO 1958 BY 1 STEP 480 0 ;
ROW ROW_125 CoreSite 10080 483840 FS DO 1958 BY 1 STEP 480 0 ;
ROW ROW_126 CoreSite 10080 487620 N DO 1958 BY 1 STEP 480 0 ;
ROW ROW_127 CoreSite 10080 491400 FS DO 1958 BY 1 STEP 480 0 ;
ROW ROW_128 CoreSite 10080 495180 N DO 1958 BY 1 STEP 480 0 ;
ROW ROW_129 CoreSite 10080 498960 FS DO 1958 BY 1 STEP 480 0 ;
ROW ROW_130 CoreSite 10080 502740 N DO 1958 BY 1 STEP 480 0 ;
ROW ROW_131 CoreSite 10080 506520 FS DO 1958 BY 1 STEP 480 0 ;
ROW ROW_132 CoreSite 10080 510300 N DO 1958 BY 1 STEP 480 0 ;
ROW ROW_133 CoreSite 10080 514080 FS DO 1958 BY 1 STEP 480 0 ;
ROW ROW_134 CoreSite 10080 517860 N DO 1958 BY 1 STEP 480 0 ;
ROW ROW_135 CoreSite 10080 521640 FS DO 1958 BY 1 STEP 480 0 ;
ROW ROW_136 CoreSite 10080 525420 N DO 1958 BY 1 STEP 480 0 ;
ROW ROW_137 CoreSite 10080 529200 FS DO 1958 BY 1 STEP 480 0 ;
ROW ROW_138 CoreSite 10080 532980 N DO 1958 BY 1 STEP 480 0 ;
ROW ROW_139 CoreSite 10080 536760 FS DO 1958 BY 1 STEP 480 0 ;
ROW ROW_140 CoreSite 10080 540540 N DO 1958 BY 1 STEP 480 0 ;
ROW ROW_141 CoreSite 10080 544320 FS DO 1958 BY 1 STEP 480 0 ;
ROW ROW_142 CoreSite 10080 548100 N DO 1958 BY 1 STEP 480 0 ;
ROW ROW_143 CoreSite 10080 551880 FS DO 1958 BY 1 STEP 480 0 ;
ROW ROW_144 CoreSite 10080 555660 N DO 1958 BY 1 STEP 480 0 ;
ROW ROW_145 CoreSite 10080 559440 FS DO 1958 BY 1 STEP 480 0 ;
ROW ROW_146 CoreSite 10080 563220 N DO 1958 BY 1 STEP 480 0 ;
ROW ROW_147 CoreSite 10080 567000 FS DO 1958 BY 1 STEP 480 0 ;
ROW ROW_148 CoreSite 10080 570780 N DO 1958 BY 1 STEP 480 0 ;
ROW ROW_149 CoreSite 10080 574560 FS DO 1958 BY 1 STEP 480 0 ;
ROW ROW_150 CoreSite 10080 578340 N DO 1958 BY 1 STEP 480 0 ;
ROW ROW_151 CoreSite 10080 582120 FS DO 1958 BY 1 STEP 480 0 ;
ROW ROW_152 CoreSite 10080 585900 N DO 1958 BY 1 STEP 480 0 ;
TRACKS X 480 DO 1999 STEP 480 LAYER Metal1 ;
TRACKS Y 480 DO 1249 STEP 480 LAYER Metal1 ;
TRACKS X 420 DO 2285 STEP 420 LAYER Metal2 ;
TRACKS Y 420 DO 1428 STEP 420 LAYER Metal2 ;
TRACKS X 480 DO 1999 STEP 480 LAYER Metal3 ;
TRACKS Y 480 DO 1249 STEP 480 LAYER Metal3 ;
TRACKS X 420 DO 2285 STEP 420 LAYER Metal4 ;
TRACKS Y 420 DO 1428 STEP 420 LAYER Metal4 ;
TRACKS X 3480 DO 275 STEP 3480 LAYER Metal5 ;
TRACKS Y 480 DO 1249 STEP 480 LAYER Metal5 ;
TRACKS X 1460 DO 421 STEP 2280 LAYER TopMetal1 ;
TRACKS Y 1460 DO 263 STEP 2280 LAYER TopMetal1 ;
TRACKS X 2000 DO 240 STEP 4000 LAYER TopMetal2 ;
TRACKS Y 2000 DO 150 STEP 4000 LAYER TopMetal2 ;
GCELLGRID X 0 DO 152 STEP 6300 ;
GCELLGRID Y 0 DO 95 STEP 6300 ;
COMPONENTS 31 ;
    - cfg_buf sg13g2_buf_4 + PLACED ( 525120 378000 ) FS ;
    - clk_leaf_buf sg13g2_buf_4 + PLACED ( 463200 378000 ) FS ;
    - clk_root_buf sg13g2_buf_8 + PLACED ( 495360 370440 ) FS ;
    - clk_trunk_buf sg13g2_buf_8 + PLACED ( 463200 374220 ) N ;
    - half_inv sg13g2_inv_1 + PLACED ( 484800 366660 ) N ;
    - q_delay_0 sg13g2_dlygate4sd3_1 + PLACED ( 518400 366660 ) N ;
    - q_delay_1 sg13g2_dlygate4sd3_1 + PLACED ( 524640 366660 ) N ;
    - q_delay_2 sg13g2_dlygate4sd3_1 + PLACED ( 527520 370440 ) FS ;
    - q_delay_3 sg13g2_dlygate4sd3_1 + PLACED ( 528000 374220 ) N ;
    - q_delay_4 sg13g2_dlygate4sd3_1 + PLACED ( 523680 374220 ) N ;
    - q_delay_5 sg13g2_dlygate4sd3_1 + PLACED ( 520800 378000 ) FS ;
    - q_xor sg13g2_xor2_1 + PLACED ( 492960 362880 ) FS ;
    - r_cfg_0 sg13g2_dfrbpq_1 + PLACED ( 516960 385560 ) FS ;
    - r_cfg_1 sg13g2_dfrbpq_1 + PLACED ( 523680 381780 ) N ;
    - r_half_0 sg13g2_dfrbpq_1 + PLACED ( 484320 393120 ) FS ;
    - r_half_1 sg13g2_dfrbpq_1 + PLACED ( 487200 389340 ) N ;
    - r_q_0 sg13g2_dfrbpq_1 + PLACED ( 504000 385560 ) FS ;
    - r_smp_0 sg13g2_dfrbpq_1 + PLACED ( 459840 385560 ) FS ;
    - r_smp_1 sg13g2_dfrbpq_1 + PLACED ( 468000 389340 ) N ;
    - r_smp_2 sg13g2_dfrbpq_1 + PLACED ( 490560 385560 ) FS ;
    - smp_delay_0 sg13g2_dlygate4sd3_1 + PLACED ( 466560 381780 ) N ;
    - smp_delay_1 sg13g2_dlygate4sd3_1 + PLACED ( 477600 381780 ) N ;
    - tie sg13g2_tiehi + PLACED ( 455520 366660 ) N ;
    - u_clocks.half_divided_reg sg13g2_dfrbpq_1 + PLACED ( 478560 362880 ) FS ;
    - u_clocks.quarter_divided_reg sg13g2_dfrbpq_1 + PLACED ( 487200 366660 ) N ;
    - u_clocks.u_cfg_mux.u_cell sg13g2_mux2_2 + PLACED ( 511680 370440 ) FS ;
    - u_clocks.u_divider_reset_sync.first_stage_reg sg13g2_dfrbpq_1 + PLACED ( 457440 366660 ) N ;
    - u_clocks.u_divider_reset_sync.second_stage_reg sg13g2_dfrbpq_1 + PLACED ( 465600 370440 ) FS ;
    - u_clocks.u_half_mux.u_cell sg13g2_mux2_2 + PLACED ( 496800 374220 ) N ;
    - u_clocks.u_q_mux.u_cell sg13g2_mux2_2 + PLACED ( 506400 366660 ) N ;
    - u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 100000 400000 ) N ;
END COMPONENTS
PINS 6 ;
    - clk_cfg + NET clk_cfg + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 477540 360 ) N ;
    - clk_smp + NET clk_smp + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 480060 360 ) N ;
    - din + NET din + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 481740 360 ) N ;
    - dout + NET dout + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 479220 360 ) N ;
    - rst_smp_n + NET rst_smp_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 478380 360 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 480900 360 ) N ;
END PINS
NETS 99 ;
    - c0 ( r_cfg_1 D ) ( r_cfg_0 Q ) + USE SIGNAL
      + ROUTED Metal3 ( 524160 386400 ) ( 529620 * )
      NEW Metal2 ( 524160 383520 ) ( * 386400 )
      NEW Metal1 ( 524160 383520 ) Via1_YY
      NEW Metal2 ( 524160 386400 ) Via2_YX
      NEW Metal1 ( 529620 386400 ) Via1_YY
      NEW Metal2 ( 529620 386400 ) Via2_YX
      NEW Metal2 ( 529620 386400 ) RECT ( -100 -570 100 0 )  ;
    - cfg_leaf ( r_cfg_1 CLK ) ( r_cfg_0 CLK ) ( cfg_buf X ) + USE SIGNAL
      + ROUTED Metal2 ( 525840 380160 ) ( * 380640 )
      NEW Metal3 ( 523740 380640 ) ( 525840 * )
      NEW Metal2 ( 530460 380640 ) ( * 383520 )
      NEW Metal3 ( 525840 380640 ) ( 530460 * )
      NEW Metal2 ( 523740 380640 ) ( * 387600 )
      NEW Metal1 ( 525840 380160 ) Via1_YY
      NEW Metal2 ( 525840 380640 ) Via2_YX
      NEW Metal2 ( 523740 380640 ) Via2_YX
      NEW Metal1 ( 530460 383520 ) Via1_XY
      NEW Metal2 ( 530460 380640 ) Via2_YX
      NEW Metal1 ( 523740 387600 ) Via1_XY ;
    - cfg_muxed ( u_clocks.u_cfg_mux.u_cell X ) ( cfg_buf A ) + USE SIGNAL
      + ROUTED Metal2 ( 527940 373440 ) ( * 380160 )
      NEW Metal3 ( 516180 373440 ) ( 527940 * )
      NEW Metal2 ( 527940 373440 ) Via2_YX
      NEW Metal1 ( 527940 380160 ) Via1_YY
      NEW Metal1 ( 516180 373440 ) Via1_XY
      NEW Metal2 ( 516180 373440 ) Via2_YX
      NEW Metal2 ( 516180 373440 ) RECT ( -100 -570 100 0 )  ;
    - clk_cfg ( PIN clk_cfg ) ( u_clocks.u_cfg_mux.u_cell A0 ) + USE SIGNAL
      + ROUTED Metal3 ( 477540 372480 ) ( 514080 * )
      NEW Metal2 ( 477540 480 0 ) ( * 372480 )
      NEW Metal2 ( 477540 372480 ) Via2_YX
      NEW Metal1 ( 514080 372480 ) Via1_YY
      NEW Metal2 ( 514080 372480 ) Via2_YX
      NEW Metal2 ( 514080 372480 ) RECT ( -100 -570 100 0 )  ;
    - clk_half ( u_macro A_CLK ) ( u_clocks.u_half_mux.u_cell X ) ( r_half_1 CLK ) ( r_half_0 CLK ) + USE SIGNAL
      + ROUTED Metal2 ( 493920 390720 ) ( * 390960 )
      NEW Metal3 ( 493920 390720 ) ( 501060 * )
      NEW Metal2 ( 490980 390720 ) ( * 395165 )
      NEW Metal3 ( 490980 390720 ) ( 493920 * )
      NEW Metal2 ( 486530 399360 ) ( * 400130 0 )
      NEW Metal2 ( 486360 399360 ) ( 486530 * )
      NEW Metal2 ( 486360 396000 ) ( * 399360 )
      NEW Metal3 ( 486360 396000 ) ( 490980 * )
      NEW Metal2 ( 490980 395165 ) ( * 396000 )
      NEW Metal2 ( 501060 377280 ) ( * 390720 )
      NEW Metal1 ( 501060 377280 ) Via1_YY
      NEW Metal1 ( 493920 390960 ) Via1_XY
      NEW Metal2 ( 493920 390720 ) Via2_YX
      NEW Metal2 ( 501060 390720 ) Via2_YX
      NEW Metal1 ( 490980 395165 ) Via1_XY
      NEW Metal2 ( 490980 390720 ) Via2_YX
      NEW Metal2 ( 486360 396000 ) Via2_YX
      NEW Metal2 ( 490980 396000 ) Via2_YX
      NEW Metal2 ( 493920 390960 ) RECT ( -100 0 100 335 )  ;
    - clk_leaf ( smp_delay_0 A ) ( r_smp_1 CLK ) ( r_smp_0 CLK ) ( clk_leaf_buf X ) + USE SIGNAL
      + ROUTED Metal3 ( 464940 383520 ) ( 467040 * )
      NEW Metal2 ( 464940 380640 ) ( * 383520 )
      NEW Metal2 ( 467040 383520 ) ( * 384300 )
      NEW Metal2 ( 466620 387715 ) ( * 391200 )
      NEW Metal2 ( 466620 384300 ) ( 467040 * )
      NEW Metal2 ( 466620 384300 ) ( * 387715 )
      NEW Metal2 ( 474600 391075 ) ( * 391200 )
      NEW Metal3 ( 466620 391200 ) ( 474600 * )
      NEW Metal1 ( 467040 383520 ) Via1_XY
      NEW Metal2 ( 467040 383520 ) Via2_YX
      NEW Metal2 ( 464940 383520 ) Via2_YX
      NEW Metal1 ( 464940 380640 ) Via1_XY
      NEW Metal1 ( 466620 387715 ) Via1_XY
      NEW Metal2 ( 466620 391200 ) Via2_YX
      NEW Metal2 ( 474600 391200 ) Via2_YX
      NEW Metal1 ( 474600 391075 ) Via1_XY
      NEW Metal2 ( 467040 383520 ) RECT ( -100 -570 100 0 ) 
      NEW Metal2 ( 474600 391200 ) RECT ( -100 0 100 450 )  ;
    - clk_q ( u_clocks.u_q_mux.u_cell X ) ( q_delay_0 A ) + USE SIGNAL
      + ROUTED Metal2 ( 510720 368640 ) ( * 369120 )
      NEW Metal3 ( 510720 368640 ) ( 518700 * )
      NEW Metal1 ( 518700 368640 ) Via1_YY
      NEW Metal2 ( 518700 368640 ) Via2_YX
      NEW Metal2 ( 510720 368640 ) Via2_YX
      NEW Metal1 ( 510720 369120 ) Via1_XY
      NEW Metal2 ( 518700 368640 ) RECT ( -100 -570 100 0 )  ;
    - clk_root ( u_clocks.u_divider_reset_sync.second_stage_reg CLK ) ( u_clocks.u_divider_reset_sync.first_stage_reg CLK ) ( u_clocks.quarter_divided_reg CLK ) ( u_clocks.half_divided_reg CLK ) ( clk_trunk_buf A ) ( clk_root_buf X ) + USE SIGNAL
      + ROUTED Metal2 ( 464100 368400 ) ( * 375840 )
      NEW Metal2 ( 472080 372480 ) ( * 372960 )
      NEW Metal3 ( 464100 372960 ) ( 472080 * )
      NEW Metal2 ( 485100 365040 ) ( * 367680 )
      NEW Metal2 ( 484680 367680 ) ( 485100 * )
      NEW Metal2 ( 484680 367680 ) ( * 369120 )
      NEW Metal2 ( 484680 369120 ) ( 485100 * )
      NEW Metal2 ( 485100 369120 ) ( * 372960 )
      NEW Metal2 ( 493920 368400 ) ( * 372960 )
      NEW Metal3 ( 485100 372960 ) ( 493920 * )
      NEW Metal2 ( 497700 372960 ) ( * 373440 )
      NEW Metal3 ( 493920 372960 ) ( 497700 * )
      NEW Metal3 ( 472080 372960 ) ( 485100 * )
      NEW Metal1 ( 464100 375840 ) Via1_XY
      NEW Metal1 ( 464100 368400 ) Via1_XY
      NEW Metal1 ( 472080 372480 ) Via1_YY
      NEW Metal2 ( 472080 372960 ) Via2_YX
      NEW Metal2 ( 464100 372960 ) Via2_YX
      NEW Metal1 ( 485100 365040 ) Via1_YY
      NEW Metal2 ( 485100 372960 ) Via2_YX
      NEW Metal1 ( 493920 368400 ) Via1_XY
      NEW Metal2 ( 493920 372960 ) Via2_YX
      NEW Metal1 ( 497700 373440 ) Via1_YY
      NEW Metal2 ( 497700 372960 ) Via2_YX
      NEW Metal2 ( 464100 372960 ) RECT ( -100 -570 100 0 )  ;
    - clk_smp ( PIN clk_smp ) ( u_clocks.u_q_mux.u_cell A1 ) ( u_clocks.u_half_mux.u_cell A1 ) ( u_clocks.u_cfg_mux.u_cell A1 ) ( clk_root_buf A ) + USE SIGNAL
      + ROUTED Metal2 ( 480060 480 0 ) ( * 960 )
      NEW Metal3 ( 480060 960 ) ( 495600 * )
      NEW Metal3 ( 496440 375840 ) ( 498540 * )
      NEW Metal2 ( 496440 372480 ) ( * 375840 )
      NEW Metal2 ( 508200 367775 ) ( * 375840 )
      NEW Metal3 ( 498540 375840 ) ( 508200 * )
      NEW Metal3 ( 508200 372960 ) ( 514500 * )
      NEW Metal2 ( 495600 296100 ) ( 496440 * )
      NEW Metal2 ( 496440 296100 ) ( * 372480 )
      NEW Metal2 ( 495600 960 ) ( * 296100 )
      NEW Metal2 ( 480060 960 ) Via2_YX
      NEW Metal2 ( 495600 960 ) Via2_YX
      NEW Metal1 ( 496440 372480 ) Via1_XY
      NEW Metal1 ( 498540 375840 ) Via1_YY
      NEW Metal2 ( 498540 375840 ) Via2_YX
      NEW Metal2 ( 496440 375840 ) Via2_YX
      NEW Metal1 ( 508200 367775 ) Via1_XY
      NEW Metal2 ( 508200 375840 ) Via2_YX
      NEW Metal1 ( 514500 372960 ) Via1_YY
      NEW Metal2 ( 514500 372960 ) Via2_YX
      NEW Metal2 ( 508200 372960 ) Via2_YX
      NEW Metal2 ( 498540 375840 ) RECT ( -100 -570 100 0 ) 
      NEW Metal2 ( 514500 372960 ) RECT ( -100 -570 100 0 ) 
      NEW Metal2 ( 508200 372960 ) RECT ( -100 -570 100 0 )  ;
    - clk_trunk ( clk_trunk_buf X ) ( clk_leaf_buf A ) + USE SIGNAL
      + ROUTED Metal2 ( 466200 380160 ) ( 466620 * )
      NEW Metal2 ( 466620 377280 ) ( * 380160 )
      NEW Metal1 ( 466200 380160 ) Via1_XY
      NEW Metal1 ( 466620 377280 ) Via1_YY ;
    - din ( PIN din ) ( r_smp_0 D ) + USE SIGNAL
      + ROUTED Metal2 ( 481740 480 0 ) ( * 1920 )
      NEW Metal3 ( 460320 1920 ) ( 481740 * )
      NEW Metal2 ( 460320 1920 ) ( * 387840 )
      NEW Metal2 ( 460320 1920 ) Via2_YX
      NEW Metal1 ( 460320 387840 ) Via1_YY
      NEW Metal2 ( 481740 1920 ) Via2_YX ;
    - dout ( PIN dout ) ( r_cfg_1 Q ) + USE SIGNAL
      + ROUTED Metal2 ( 536340 382080 ) ( * 382560 )
      NEW Metal3 ( 479640 382080 ) ( 536340 * )
      NEW Metal2 ( 479220 296100 ) ( 479640 * )
      NEW Metal2 ( 479640 296100 ) ( * 382080 )
      NEW Metal2 ( 479220 480 0 ) ( * 296100 )
      NEW Metal2 ( 536340 382080 ) Via2_YX
      NEW Metal1 ( 536340 382560 ) Via1_YY
      NEW Metal2 ( 479640 382080 ) Via2_YX ;
    - h0 ( u_macro A_MEN ) ( u_macro A_ADDR[2] ) ( r_half_1 D ) ( r_half_0 Q ) + USE SIGNAL
      + ROUTED Metal2 ( 487040 399360 ) ( * 400130 0 )
      NEW Metal2 ( 487040 399360 ) ( 487200 * )
      NEW Metal2 ( 487200 391200 ) ( * 399360 )
      NEW Metal2 ( 487200 391200 ) ( 487620 * )
      NEW Metal2 ( 496220 399360 ) ( * 400130 0 )
      NEW Metal2 ( 496020 399360 ) ( 496220 * )
      NEW Metal2 ( 496020 396480 ) ( * 399360 )
      NEW Metal3 ( 487200 396480 ) ( 496020 * )
      NEW Metal2 ( 496860 396000 ) ( * 396480 )
      NEW Metal2 ( 496020 396480 ) ( 496860 * )
      NEW Metal1 ( 487620 391200 ) Via1_XY
      NEW Metal2 ( 496020 396480 ) Via2_YX
      NEW Metal2 ( 487200 396480 ) Via2_YX
      NEW Metal1 ( 496860 396000 ) Via1_XY
      NEW Metal2 ( 487200 396480 ) RECT ( -100 -570 100 0 )  ;
    - h1 ( u_macro A_WEN ) ( u_macro A_ADDR[1] ) ( r_smp_1 D ) ( r_q_0 D ) ( r_half_1 Q ) + USE SIGNAL
      + ROUTED Metal2 ( 488040 390720 ) ( * 400130 0 )
      NEW Metal2 ( 489590 398880 ) ( * 400130 0 )
      NEW Metal3 ( 488040 398880 ) ( 489590 * )
      NEW Metal3 ( 488040 391680 ) ( 499800 * )
      NEW Metal2 ( 504420 387840 ) ( * 391680 )
      NEW Metal3 ( 499800 391680 ) ( 504420 * )
      NEW Metal3 ( 468300 390720 ) ( 488040 * )
      NEW Metal1 ( 468300 390720 ) Via1_YY
      NEW Metal2 ( 468300 390720 ) Via2_YX
      NEW Metal2 ( 488040 390720 ) Via2_YX
      NEW Metal2 ( 489590 398880 ) Via2_YX
      NEW Metal2 ( 488040 398880 ) Via2_YX
      NEW Metal1 ( 499800 391680 ) Via1_YY
      NEW Metal2 ( 499800 391680 ) Via2_YX
      NEW Metal2 ( 488040 391680 ) Via2_YX
      NEW Metal1 ( 504420 387840 ) Via1_XY
      NEW Metal2 ( 504420 391680 ) Via2_YX
      NEW Metal2 ( 468300 390720 ) RECT ( -100 -570 100 0 ) 
      NEW Metal2 ( 488040 398880 ) RECT ( -100 -570 100 0 ) 
      NEW Metal2 ( 499800 391680 ) RECT ( -100 -570 100 0 ) 
      NEW Metal2 ( 488040 391680 ) RECT ( -100 -570 100 0 )  ;
    - half_d ( u_clocks.half_divided_reg D ) ( half_inv Y ) + USE SIGNAL
      + ROUTED Metal2 ( 479010 365280 ) ( * 365760 )
      NEW Metal3 ( 479010 365760 ) ( 485730 * )
      NEW Metal2 ( 485730 365760 ) ( * 367680 )
      NEW Metal1 ( 479010 365280 ) Via1_XY
      NEW Metal2 ( 479010 365760 ) Via2_YX
      NEW Metal2 ( 485730 365760 ) Via2_YX
      NEW Metal1 ( 485730 367680 ) Via1_YY ;
    - half_q ( u_clocks.u_half_mux.u_cell A0 ) ( u_clocks.half_divided_reg Q ) ( q_xor B ) ( half_inv A ) + USE SIGNAL
      + ROUTED Metal2 ( 495600 364800 ) ( * 365040 )
      NEW Metal3 ( 495600 364800 ) ( 498540 * )
      NEW Metal2 ( 498540 364800 ) ( * 373920 )
      NEW Metal2 ( 498540 373920 ) ( 499170 * )
      NEW Metal2 ( 499170 373920 ) ( * 375725 )
      NEW Metal2 ( 490980 364320 ) ( * 364800 )
      NEW Metal3 ( 490980 364800 ) ( 495600 * )
      NEW Metal2 ( 485320 368160 ) ( * 368325 )
      NEW Metal2 ( 485320 368160 ) ( 486360 * )
      NEW Metal2 ( 486360 364800 ) ( * 368160 )
      NEW Metal3 ( 486360 364800 ) ( 490980 * )
      NEW Metal1 ( 495600 365040 ) Via1_XY
      NEW Metal2 ( 495600 364800 ) Via2_YX
      NEW Metal2 ( 498540 364800 ) Via2_YX
      NEW Metal1 ( 499170 375725 ) Via1_XY
      NEW Metal1 ( 490980 364320 ) Via1_YY
      NEW Metal2 ( 490980 364800 ) Via2_YX
      NEW Metal1 ( 485320 368325 ) Via1_YY
      NEW Metal2 ( 486360 364800 ) Via2_YX
      NEW Metal2 ( 495600 365040 ) RECT ( -100 0 100 335 )  ;
    - one ( u_clocks.u_divider_reset_sync.first_stage_reg D ) ( tie L_HI ) + USE SIGNAL
      + ROUTED Metal2 ( 457800 368160 ) ( * 369120 )
      NEW Metal2 ( 456960 369120 ) ( 457800 * )
      NEW Metal1 ( 457800 368160 ) Via1_YY
      NEW Metal1 ( 456960 369120 ) Via1_YY ;
    - q0 ( u_macro A_ADDR[0] ) ( r_smp_2 D ) ( r_q_0 Q ) + USE SIGNAL
      + ROUTED Metal2 ( 490980 387360 ) ( * 387840 )
      NEW Metal3 ( 490980 387360 ) ( 516600 * )
      NEW Metal2 ( 488570 399360 ) ( * 400130 0 )
      NEW Metal2 ( 488460 399360 ) ( 488570 * )
      NEW Metal2 ( 488460 387360 ) ( * 399360 )
      NEW Metal3 ( 488460 387360 ) ( 490980 * )
      NEW Metal1 ( 490980 387840 ) Via1_XY
      NEW Metal2 ( 490980 387360 ) Via2_YX
      NEW Metal1 ( 516600 387360 ) Via1_YY
      NEW Metal2 ( 516600 387360 ) Via2_YX
      NEW Metal2 ( 488460 387360 ) Via2_YX
      NEW Metal2 ( 516600 387360 ) RECT ( -100 -570 100 0 )  ;
    - q_d ( u_clocks.quarter_divided_reg D ) ( q_xor X ) + USE SIGNAL
      + ROUTED Metal3 ( 487620 368160 ) ( 496020 * )
      NEW Metal2 ( 496020 365665 ) ( * 368160 )
      NEW Metal1 ( 487620 368160 ) Via1_XY
      NEW Metal2 ( 487620 368160 ) Via2_YX
      NEW Metal2 ( 496020 368160 ) Via2_YX
      NEW Metal1 ( 496020 365665 ) Via1_YY
      NEW Metal2 ( 487620 368160 ) RECT ( -100 -570 100 0 )  ;
    - q_dly0 ( q_delay_1 A ) ( q_delay_0 X ) + USE SIGNAL
      + ROUTED Metal3 ( 522060 368640 ) ( 525000 * )
      NEW Metal2 ( 522060 368640 ) ( * 368880 )
      NEW Metal1 ( 525000 368640 ) Via1_YY
      NEW Metal2 ( 525000 368640 ) Via2_YX
      NEW Metal2 ( 522060 368640 ) Via2_YX
      NEW Metal1 ( 522060 368880 ) Via1_YY
      NEW Metal2 ( 525000 368640 ) RECT ( -100 -570 100 0 ) 
      NEW Metal2 ( 522060 368640 ) RECT ( -100 -335 100 0 )  ;
    - q_dly1 ( q_delay_2 A ) ( q_delay_1 X ) + USE SIGNAL
      + ROUTED Metal2 ( 528360 369600 ) ( * 372480 )
      NEW Metal1 ( 528360 369600 ) Via1_YY
      NEW Metal1 ( 528360 372480 ) Via1_YY ;
    - q_dly2 ( q_delay_3 A ) ( q_delay_2 X ) + USE SIGNAL
      + ROUTED Metal3 ( 528780 373440 ) ( 531300 * )
      NEW Metal2 ( 528780 373440 ) ( * 375840 )
      NEW Metal1 ( 531300 373440 ) Via1_XY
      NEW Metal2 ( 531300 373440 ) Via2_YX
      NEW Metal2 ( 528780 373440 ) Via2_YX
      NEW Metal1 ( 528780 375840 ) Via1_YY
      NEW Metal2 ( 531300 373440 ) RECT ( -100 -570 100 0 )  ;
    - q_dly3 ( q_delay_4 A ) ( q_delay_3 X ) + USE SIGNAL
      + ROUTED Metal3 ( 524160 375840 ) ( 531720 * )
      NEW Metal2 ( 531720 375360 ) ( * 375840 )
      NEW Metal1 ( 524160 375840 ) Via1_XY
      NEW Metal2 ( 524160 375840 ) Via2_YX
      NEW Metal2 ( 531720 375840 ) Via2_YX
      NEW Metal1 ( 531720 375360 ) Via1_YY
      NEW Metal2 ( 524160 375840 ) RECT ( -100 -570 100 0 )  ;
    - q_dly4 ( q_delay_5 A ) ( q_delay_4 X ) + USE SIGNAL
      + ROUTED Metal2 ( 527520 377280 ) ( * 380160 )
      NEW Metal3 ( 521640 380160 ) ( 527520 * )
      NEW Metal1 ( 527520 377280 ) Via1_XY
      NEW Metal2 ( 527520 380160 ) Via2_YX
      NEW Metal1 ( 521640 380160 ) Via1_YY
      NEW Metal2 ( 521640 380160 ) Via2_YX
      NEW Metal2 ( 521640 380160 ) RECT ( -100 -570 100 0 )  ;
    - q_q ( u_clocks.u_q_mux.u_cell A0 ) ( u_clocks.quarter_divided_reg Q ) ( q_xor A ) + USE SIGNAL
      + ROUTED Metal2 ( 499800 365280 ) ( * 367680 )
      NEW Metal3 ( 499800 365280 ) ( 508620 * )
      NEW Metal2 ( 508620 365280 ) ( * 368160 )
      NEW Metal2 ( 493500 365040 ) ( * 365280 )
      NEW Metal3 ( 493500 365280 ) ( 499800 * )
      NEW Metal1 ( 499800 367680 ) Via1_YY
      NEW Metal2 ( 499800 365280 ) Via2_YX
      NEW Metal2 ( 508620 365280 ) Via2_YX
      NEW Metal1 ( 508620 368160 ) Via1_XY
      NEW Metal1 ( 493500 365040 ) Via1_XY
      NEW Metal2 ( 493500 365280 ) Via2_YX
      NEW Metal2 ( 493500 365040 ) RECT ( -100 -335 100 0 )  ;
    - q_tree ( r_q_0 CLK ) ( q_delay_5 X ) + USE SIGNAL
      + ROUTED Metal3 ( 510720 381120 ) ( 524580 * )
      NEW Metal2 ( 510720 381120 ) ( * 387600 )
      NEW Metal1 ( 524580 381120 ) Via1_XY
      NEW Metal2 ( 524580 381120 ) Via2_YX
      NEW Metal2 ( 510720 381120 ) Via2_YX
      NEW Metal1 ( 510720 387600 ) Via1_XY
      NEW Metal2 ( 524580 381120 ) RECT ( -100 -570 100 0 )  ;
    - rdata[0] ( u_macro A_DOUT[0] ) + USE SIGNAL ;
    - rdata[10] ( u_macro A_DOUT[10] ) + USE SIGNAL ;
    - rdata[11] ( u_macro A_DOUT[11] ) + USE SIGNAL ;
    - rdata[12] ( u_macro A_DOUT[12] ) + USE SIGNAL ;
    - rdata[13] ( u_macro A_DOUT[13] ) + USE SIGNAL ;
    - rdata[14] ( u_macro A_DOUT[14] ) + USE SIGNAL ;
    - rdata[15] ( u_macro A_DOUT[15] ) + USE SIGNAL ;
    - rdata[16] ( u_macro A_DOUT[16] ) + USE SIGNAL ;
    - rdata[17] ( u_macro A_DOUT[17] ) + USE SIGNAL ;
    - rdata[18] ( u_macro A_DOUT[18] ) + USE SIGNAL ;
    - rdata[19] ( u_macro A_DOUT[19] ) + USE SIGNAL ;
    - rdata[1] ( u_macro A_DOUT[1] ) + USE SIGNAL ;
    - rdata[20] ( u_macro A_DOUT[20] ) + USE SIGNAL ;
    - rdata[21] ( u_macro A_DOUT[21] ) + USE SIGNAL ;
    - rdata[22] ( u_macro A_DOUT[22] ) + USE SIGNAL ;
    - rdata[23] ( u_macro A_DOUT[23] ) + USE SIGNAL ;
    - rdata[24] ( u_macro A_DOUT[24] ) + USE SIGNAL ;
    - rdata[25] ( u_macro A_DOUT[25] ) + USE SIGNAL ;
    - rdata[26] ( u_macro A_DOUT[26] ) + USE SIGNAL ;
    - rdata[27] ( u_macro A_DOUT[27] ) + USE SIGNAL ;
    - rdata[28] ( u_macro A_DOUT[28] ) + USE SIGNAL ;
    - rdata[29] ( u_macro A_DOUT[29] ) + USE SIGNAL ;
    - rdata[2] ( u_macro A_DOUT[2] ) + USE SIGNAL ;
    - rdata[30] ( u_macro A_DOUT[30] ) + USE SIGNAL ;
    - rdata[31] ( u_macro A_DOUT[31] ) + USE SIGNAL ;
    - rdata[32] ( u_macro A_DOUT[32] ) + USE SIGNAL ;
    - rdata[33] ( u_macro A_DOUT[33] ) + USE SIGNAL ;
    - rdata[34] ( u_macro A_DOUT[34] ) + USE SIGNAL ;
    - rdata[35] ( u_macro A_DOUT[35] ) + USE SIGNAL ;
    - rdata[36] ( u_macro A_DOUT[36] ) + USE SIGNAL ;
    - rdata[37] ( u_macro A_DOUT[37] ) + USE SIGNAL ;
    - rdata[38] ( u_macro A_DOUT[38] ) + USE SIGNAL ;
    - rdata[39] ( u_macro A_DOUT[39] ) + USE SIGNAL ;
    - rdata[3] ( u_macro A_DOUT[3] ) + USE SIGNAL ;
    - rdata[40] ( u_macro A_DOUT[40] ) + USE SIGNAL ;
    - rdata[41] ( u_macro A_DOUT[41] ) + USE SIGNAL ;
    - rdata[42] ( u_macro A_DOUT[42] ) + USE SIGNAL ;
    - rdata[43] ( u_macro A_DOUT[43] ) + USE SIGNAL ;
    - rdata[44] ( u_macro A_DOUT[44] ) + USE SIGNAL ;
    - rdata[45] ( u_macro A_DOUT[45] ) + USE SIGNAL ;
    - rdata[46] ( u_macro A_DOUT[46] ) + USE SIGNAL ;
    - rdata[47] ( u_macro A_DOUT[47] ) + USE SIGNAL ;
    - rdata[48] ( u_macro A_DOUT[48] ) + USE SIGNAL ;
    - rdata[49] ( u_macro A_DOUT[49] ) + USE SIGNAL ;
    - rdata[4] ( u_macro A_DOUT[4] ) + USE SIGNAL ;
    - rdata[50] ( u_macro A_DOUT[50] ) + USE SIGNAL ;
    - rdata[51] ( u_macro A_DOUT[51] ) + USE SIGNAL ;
    - rdata[52] ( u_macro A_DOUT[52] ) + USE SIGNAL ;
    - rdata[53] ( u_macro A_DOUT[53] ) + USE SIGNAL ;
    - rdata[54] ( u_macro A_DOUT[54] ) + USE SIGNAL ;
    - rdata[55] ( u_macro A_DOUT[55] ) + USE SIGNAL ;
    - rdata[56] ( u_macro A_DOUT[56] ) + USE SIGNAL ;
    - rdata[57] ( u_macro A_DOUT[57] ) + USE SIGNAL ;
    - rdata[58] ( u_macro A_DOUT[58] ) + USE SIGNAL ;
    - rdata[59] ( u_macro A_DOUT[59] ) + USE SIGNAL ;
    - rdata[5] ( u_macro A_DOUT[5] ) + USE SIGNAL ;
    - rdata[60] ( u_macro A_DOUT[60] ) + USE SIGNAL ;
    - rdata[61] ( u_macro A_DOUT[61] ) + USE SIGNAL ;
    - rdata[62] ( u_macro A_DOUT[62] ) + USE SIGNAL ;
    - rdata[63] ( u_macro A_DOUT[63] ) + USE SIGNAL ;
    - rdata[6] ( u_macro A_DOUT[6] ) + USE SIGNAL ;
    - rdata[7] ( u_macro A_DOUT[7] ) + USE SIGNAL ;
    - rdata[8] ( u_macro A_DOUT[8] ) + USE SIGNAL ;
    - rdata[9] ( u_macro A_DOUT[9] ) + USE SIGNAL ;
    - rst_smp_n ( PIN rst_smp_n ) ( u_clocks.u_divider_reset_sync.second_stage_reg RESET_B ) ( u_clocks.u_divider_reset_sync.first_stage_reg RESET_B ) ( r_smp_2 RESET_B ) ( r_smp_1 RESET_B ) ( r_smp_0 RESET_B ) ( r_q_0 RESET_B )
      ( r_half_1 RESET_B ) ( r_half_0 RESET_B ) ( r_cfg_1 RESET_B ) ( r_cfg_0 RESET_B ) + USE SIGNAL
      + ROUTED Metal2 ( 467880 371520 ) ( * 372480 )
      NEW Metal3 ( 459900 371520 ) ( 467880 * )
      NEW Metal2 ( 459900 368520 ) ( * 371520 )
      NEW Metal2 ( 470400 390240 ) ( * 391200 )
      NEW Metal3 ( 467880 390240 ) ( 470400 * )
      NEW Metal2 ( 462420 387725 ) ( * 387840 )
      NEW Metal3 ( 462420 387840 ) ( 467880 * )
      NEW Metal2 ( 467880 372480 ) ( * 390240 )
      NEW Metal2 ( 519540 387360 ) ( * 387480 )
      NEW Metal3 ( 519540 387360 ) ( 525840 * )
      NEW Metal3 ( 519540 387360 ) ( * 387840 )
      NEW Metal2 ( 525840 383520 ) ( * 387360 )
      NEW Metal3 ( 467880 371520 ) ( 477120 * )
      NEW Metal2 ( 506520 387725 ) ( * 387840 )
      NEW Metal2 ( 493080 387725 ) ( * 387840 )
      NEW Metal3 ( 493080 387840 ) ( 506520 * )
      NEW Metal2 ( 489720 387840 ) ( * 391200 )
      NEW Metal3 ( 489720 387840 ) ( 493080 * )
      NEW Metal2 ( 486780 390240 ) ( * 395040 )
      NEW Metal3 ( 486780 390240 ) ( 489720 * )
      NEW Metal3 ( 470400 390240 ) ( 486780 * )
      NEW Metal3 ( 506520 387840 ) ( 519540 * )
      NEW Metal2 ( 477120 100800 ) ( * 371520 )
      NEW Metal3 ( 477120 100320 ) ( * 100800 )
      NEW Metal3 ( 477120 100320 ) ( 478380 * )
      NEW Metal2 ( 478380 480 0 ) ( * 100320 )
      NEW Metal1 ( 467880 372480 ) Via1_YY
      NEW Metal2 ( 467880 371520 ) Via2_YX
      NEW Metal2 ( 459900 371520 ) Via2_YX
      NEW Metal1 ( 459900 368520 ) Via1_XY
      NEW Metal1 ( 525840 383520 ) Via1_YY
      NEW Metal1 ( 470400 391200 ) Via1_XY
      NEW Metal2 ( 470400 390240 ) Via2_YX
      NEW Metal2 ( 467880 390240 ) Via2_YX
      NEW Metal1 ( 462420 387725 ) Via1_XY
      NEW Metal2 ( 462420 387840 ) Via2_YX
      NEW Metal2 ( 467880 387840 ) Via2_YX
      NEW Metal1 ( 519540 387480 ) Via1_XY
      NEW Metal2 ( 519540 387360 ) Via2_YX
      NEW Metal2 ( 525840 387360 ) Via2_YX
      NEW Metal2 ( 477120 371520 ) Via2_YX
      NEW Metal1 ( 506520 387725 ) Via1_XY
      NEW Metal2 ( 506520 387840 ) Via2_YX
      NEW Metal1 ( 493080 387725 ) Via1_XY
      NEW Metal2 ( 493080 387840 ) Via2_YX
      NEW Metal1 ( 489720 391200 ) Via1_XY
      NEW Metal2 ( 489720 387840 ) Via2_YX
      NEW Metal1 ( 486780 395040 ) Via1_XY
      NEW Metal2 ( 486780 390240 ) Via2_YX
      NEW Metal2 ( 489720 390240 ) Via2_YX
      NEW Metal2 ( 477120 100800 ) Via2_YX
      NEW Metal2 ( 478380 100320 ) Via2_YX
      NEW Metal2 ( 462420 387725 ) RECT ( -100 -460 100 0 ) 
      NEW Metal2 ( 467880 387840 ) RECT ( -100 -570 100 0 ) 
      NEW Metal2 ( 519540 387480 ) RECT ( -100 0 100 455 ) 
      NEW Metal2 ( 506520 387725 ) RECT ( -100 -460 100 0 ) 
      NEW Metal2 ( 493080 387725 ) RECT ( -100 -460 100 0 ) 
      NEW Metal2 ( 489720 390240 ) RECT ( -100 -570 100 0 )  ;
    - rst_sync ( u_clocks.u_divider_reset_sync.second_stage_reg Q ) ( u_clocks.quarter_divided_reg RESET_B ) ( u_clocks.half_divided_reg RESET_B ) + USE SIGNAL
      + ROUTED Metal2 ( 480900 364800 ) ( * 371520 )
      NEW Metal3 ( 477960 371520 ) ( 480900 * )
      NEW Metal2 ( 489720 368520 ) ( * 368640 )
      NEW Metal3 ( 480900 368640 ) ( 489720 * )
      NEW Metal1 ( 480900 364800 ) Via1_XY
      NEW Metal2 ( 480900 371520 ) Via2_YX
      NEW Metal1 ( 477960 371520 ) Via1_YY
      NEW Metal2 ( 477960 371520 ) Via2_YX
      NEW Metal1 ( 489720 368520 ) Via1_XY
      NEW Metal2 ( 489720 368640 ) Via2_YX
      NEW Metal2 ( 480900 368640 ) Via2_YX
      NEW Metal2 ( 477960 371520 ) RECT ( -100 -570 100 0 ) 
      NEW Metal2 ( 489720 368520 ) RECT ( -100 -455 100 0 ) 
      NEW Metal2 ( 480900 368640 ) RECT ( -100 -570 100 0 )  ;
    - s0 ( u_macro A_ADDR[5] ) ( r_smp_0 Q ) ( r_half_0 D ) + USE SIGNAL
      + ROUTED Metal2 ( 484680 388320 ) ( * 395040 )
      NEW Metal3 ( 472500 388320 ) ( 484680 * )
      NEW Metal2 ( 497700 399360 ) ( * 400130 0 )
      NEW Metal3 ( 484680 399360 ) ( 497700 * )
      NEW Metal2 ( 484680 395040 ) ( * 399360 )
      NEW Metal1 ( 484680 395040 ) Via1_YY
      NEW Metal2 ( 484680 388320 ) Via2_YX
      NEW Metal1 ( 472500 388320 ) Via1_YY
      NEW Metal2 ( 472500 388320 ) Via2_YX
      NEW Metal2 ( 497700 399360 ) Via2_YX
      NEW Metal2 ( 484680 399360 ) Via2_YX
      NEW Metal2 ( 472500 388320 ) RECT ( -100 -570 100 0 )  ;
    - s1 ( u_macro A_ADDR[4] ) ( r_smp_1 Q ) + USE SIGNAL
      + ROUTED Metal3 ( 480480 392160 ) ( 498540 * )
      NEW Metal2 ( 498540 392160 ) ( * 397920 )
      NEW Metal2 ( 498540 397920 ) ( 498750 * )
      NEW Metal2 ( 498750 397920 ) ( * 400130 0 )
      NEW Metal1 ( 480480 392160 ) Via1_XY
      NEW Metal2 ( 480480 392160 ) Via2_YX
      NEW Metal2 ( 498540 392160 ) Via2_YX
      NEW Metal2 ( 480480 392160 ) RECT ( -100 -570 100 0 )  ;
    - s2 ( u_macro A_ADDR[3] ) ( r_smp_2 Q ) ( r_cfg_0 D ) + USE SIGNAL
      + ROUTED Metal2 ( 517440 387840 ) ( * 388320 )
      NEW Metal3 ( 495180 388320 ) ( 503160 * )
      NEW Metal2 ( 495180 388320 ) ( * 400130 0 )
      NEW Metal3 ( 503160 388320 ) ( 517440 * )
      NEW Metal2 ( 517440 388320 ) Via2_YX
      NEW Metal1 ( 517440 387840 ) Via1_YY
      NEW Metal1 ( 503160 388320 ) Via1_YY
      NEW Metal2 ( 503160 388320 ) Via2_YX
      NEW Metal2 ( 495180 388320 ) Via2_YX
      NEW Metal2 ( 503160 388320 ) RECT ( -100 -570 100 0 )  ;
    - slow_leaf ( smp_delay_1 X ) ( r_smp_2 CLK ) + USE SIGNAL
      + ROUTED Metal3 ( 481320 384000 ) ( 497280 * )
      NEW Metal2 ( 497280 384000 ) ( * 387600 )
      NEW Metal1 ( 481320 384000 ) Via1_YY
      NEW Metal2 ( 481320 384000 ) Via2_YX
      NEW Metal2 ( 497280 384000 ) Via2_YX
      NEW Metal1 ( 497280 387600 ) Via1_XY
      NEW Metal2 ( 481320 384000 ) RECT ( -100 -570 100 0 )  ;
    - smp_dly ( smp_delay_1 A ) ( smp_delay_0 X ) + USE SIGNAL
      + ROUTED Metal3 ( 470400 383520 ) ( 477960 * )
      NEW Metal1 ( 470400 383520 ) Via1_YY
      NEW Metal2 ( 470400 383520 ) Via2_YX
      NEW Metal1 ( 477960 383520 ) Via1_YY
      NEW Metal2 ( 477960 383520 ) Via2_YX
      NEW Metal2 ( 470400 383520 ) RECT ( -100 -570 100 0 ) 
      NEW Metal2 ( 477960 383520 ) RECT ( -100 -570 100 0 )  ;
    - sync0 ( u_clocks.u_divider_reset_sync.second_stage_reg D ) ( u_clocks.u_divider_reset_sync.first_stage_reg Q ) + USE SIGNAL
      + ROUTED Metal2 ( 469980 369600 ) ( * 372480 )
      NEW Metal3 ( 465990 372480 ) ( 469980 * )
      NEW Metal1 ( 469980 369600 ) Via1_XY
      NEW Metal2 ( 469980 372480 ) Via2_YX
      NEW Metal1 ( 465990 372480 ) Via1_YY
      NEW Metal2 ( 465990 372480 ) Via2_YX
      NEW Metal2 ( 465990 372480 ) RECT ( -100 -570 100 0 )  ;
    - test_mode ( PIN test_mode ) ( u_clocks.u_q_mux.u_cell S ) ( u_clocks.u_half_mux.u_cell S ) ( u_clocks.u_cfg_mux.u_cell S ) + USE SIGNAL
      + ROUTED Metal2 ( 480900 480 0 ) ( * 1440 )
      NEW Metal3 ( 480900 1440 ) ( 497280 * )
      NEW Metal2 ( 497280 375840 ) ( 497700 * )
      NEW Metal2 ( 507360 368160 ) ( * 372000 )
      NEW Metal3 ( 497280 372000 ) ( 507360 * )
      NEW Metal2 ( 512610 372000 ) ( * 372420 )
      NEW Metal3 ( 507360 372000 ) ( 512610 * )
      NEW Metal2 ( 497280 1440 ) ( * 375840 )
      NEW Metal2 ( 480900 1440 ) Via2_YX
      NEW Metal2 ( 497280 1440 ) Via2_YX
      NEW Metal1 ( 497700 375840 ) Via1_XY
      NEW Metal1 ( 507360 368160 ) Via1_XY
      NEW Metal2 ( 507360 372000 ) Via2_YX
      NEW Metal2 ( 497280 372000 ) Via2_YX
      NEW Metal1 ( 512610 372420 ) Via1_XY
      NEW Metal2 ( 512610 372000 ) Via2_YX
      NEW Metal2 ( 497280 372000 ) RECT ( -100 -570 100 0 ) 
      NEW Metal2 ( 512610 372420 ) RECT ( -100 0 100 155 )  ;
END NETS
END DESIGN
