# written by tests/cases/timing_cases.tcl (CASE=timing_case)
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN timing_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 1000000 ) ;
ROW ROW_0 CoreSite 260160 260820 N DO 999 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 260160 264600 FS DO 999 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 260160 268380 N DO 999 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 260160 272160 FS DO 999 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 260160 275940 N DO 999 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 260160 279720 FS DO 999 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 260160 283500 N DO 999 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 260160 287280 FS DO 999 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 260160 291060 N DO 999 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 260160 294840 FS DO 999 BY 1 STEP 480 0 ;
ROW ROW_10 CoreSite 260160 298620 N DO 999 BY 1 STEP 480 0 ;
ROW ROW_11 CoreSite 260160 302400 FS DO 999 BY 1 STEP 480 0 ;
ROW ROW_12 CoreSite 260160 306180 N DO 999 BY 1 STEP 480 0 ;
ROW ROW_13 CoreSite 260160 309960 FS DO 999 BY 1 STEP 480 0 ;
ROW ROW_14 CoreSite 260160 313740 N DO 999 BY 1 STEP 480 0 ;
ROW ROW_15 CoreSite 260160 317520 FS DO 999 BY 1 STEP 480 0 ;
ROW ROW_16 CoreSite 260160 321300 N DO 999 BY 1 STEP 480 0 ;
ROW ROW_17 CoreSite 260160 325080 FS DO 999 BY 1 STEP 480 0 ;
ROW ROW_18 CoreSite 260160 328860 N DO 999 BY 1 STEP 480 0 ;
ROW ROW_19 CoreSite 260160 332640 FS DO 999 BY 1 STEP 480 0 ;
ROW ROW_20 CoreSite 260160 336420 N DO 999 BY 1 STEP 480 0 ;
ROW ROW_21 CoreSite 260160 340200 FS DO 999 BY 1 STEP 480 0 ;
ROW ROW_22 CoreSite 260160 343980 N DO 999 BY 1 STEP 480 0 ;
ROW ROW_23 CoreSite 260160 347760 FS DO 999 BY 1 STEP 480 0 ;
ROW ROW_24 CoreSite 260160 351540 N DO 999 BY 1 STEP 480 0 ;
ROW ROW_25 CoreSite 260160 355320 FS DO 999 BY 1 STEP 480 0 ;
ROW ROW_26 CoreSite 260160 359100 N DO 999 BY 1 STEP 480 0 ;
ROW ROW_27 CoreSite 260160 362880 FS DO 999 BY 1 STEP 480 0 ;
ROW ROW_28 CoreSite 260160 366660 N DO 999 BY 1 STEP 480 0 ;
ROW ROW_29 CoreSite 260160 370440 FS DO 999 BY 1 STEP 480 0 ;
ROW ROW_30 CoreSite 260160 374220 N DO 999 BY 1 STEP 480 0 ;
ROW ROW_31 CoreSite 260160 378000 FS DO 999 BY 1 STEP 480 0 ;
ROW ROW_32 CoreSite 260160 381780 N DO 999 BY 1 STEP 480 0 ;
ROW ROW_33 CoreSite 260160 385560 FS DO 999 BY 1 STEP 480 0 ;
ROW ROW_34 CoreSite 260160 389340 N DO 999 BY 1 STEP 480 0 ;
ROW ROW_35 CoreSite 260160 393120 FS DO 999 BY 1 STEP 480 0 ;
ROW ROW_36 CoreSite 260160 396900 N DO 999 BY 1 STEP 480 0 ;
ROW ROW_37 CoreSite 260160 400680 FS DO 999 BY 1 STEP 480 0 ;
ROW ROW_38 CoreSite 260160 404460 N DO 999 BY 1 STEP 480 0 ;
ROW ROW_39 CoreSite 260160 408240 FS DO 999 BY 1 STEP 480 0 ;
ROW ROW_40 CoreSite 260160 412020 N DO 999 BY 1 STEP 480 0 ;
ROW ROW_41 CoreSite 260160 415800 FS DO 999 BY 1 STEP 480 0 ;
ROW ROW_42 CoreSite 260160 419580 N DO 999 BY 1 STEP 480 0 ;
ROW ROW_43 CoreSite 260160 423360 FS DO 999 BY 1 STEP 480 0 ;
ROW ROW_44 CoreSite 260160 427140 N DO 999 BY 1 STEP 480 0 ;
ROW ROW_45 CoreSite 260160 430920 FS DO 999 BY 1 STEP 480 0 ;
ROW ROW_46 CoreSite 260160 434700 N DO 999 BY 1 STEP 480 0 ;
ROW ROW_47 CoreSite 260160 438480 FS DO 999 BY 1 STEP 480 0 ;
ROW ROW_48 CoreSite 260160 442260 N DO 999 BY 1 STEP 480 0 ;
ROW ROW_49 CoreSite 260160 446040 FS DO 999 BY 1 STEP 480 0 ;
ROW ROW_50 CoreSite 260160 449820 N DO 999 BY 1 STEP 480 0 ;
ROW ROW_51 CoreSite 260160 453600 FS DO 999 BY 1 STEP 480 0 ;
ROW ROW_52 CoreSite 260160 457380 N DO 999 BY 1 STEP 480 0 ;
ROW ROW_53 CoreSite 260160 461160 FS DO 999 BY 1 STEP 480 0 ;
ROW ROW_54 CoreSite 260160 464940 N DO 999 BY 1 STEP 480 0 ;
ROW ROW_55 CoreSite 260160 468720 FS DO 999 BY 1 STEP 480 0 ;
ROW ROW_56 CoreSite 260160 472500 N DO 999 BY 1 STEP 480 0 ;
ROW ROW_57 CoreSite 260160 476280 FS DO 999 BY 1 STEP 480 0 ;
ROW ROW_58 CoreSite 260160 480060 N DO 999 BY 1 STEP 480 0 ;
ROW ROW_59 CoreSite 260160 483840 FS DO 999 BY 1 STEP 480 0 ;
ROW ROW_60 CoreSite 260160 487620 N DO 999 BY 1 STEP 480 0 ;
ROW ROW_61 CoreSite 260160 491400 FS DO 999 BY 1 STEP 480 0 ;
ROW ROW_62 CoreSite 260160 495180 N DO 999 BY 1 STEP 480 0 ;
ROW ROW_63 CoreSite 260160 498960 FS DO 999 BY 1 STEP 480 0 ;
ROW ROW_64 CoreSite 260160 502740 N DO 999 BY 1 STEP 480 0 ;
ROW ROW_65 CoreSite 260160 506520 FS DO 999 BY 1 STEP 480 0 ;
ROW ROW_66 CoreSite 260160 510300 N DO 999 BY 1 STEP 480 0 ;
ROW ROW_67 CoreSite 260160 514080 FS DO 999 BY 1 STEP 480 0 ;
ROW ROW_68 CoreSite 260160 517860 N DO 999 BY 1 STEP 480 0 ;
ROW ROW_69 CoreSite 260160 521640 FS DO 999 BY 1 STEP 480 0 ;
ROW ROW_70 CoreSite 260160 525420 N DO 999 BY 1 STEP 480 0 ;
ROW ROW_71 CoreSite 260160 529200 FS DO 999 BY 1 STEP 480 0 ;
ROW ROW_72 CoreSite 260160 532980 N DO 999 BY 1 STEP 480 0 ;
ROW ROW_73 CoreSite 260160 536760 FS DO 999 BY 1 STEP 480 0 ;
ROW ROW_74 CoreSite 260160 540540 N DO 999 BY 1 STEP 480 0 ;
ROW ROW_75 CoreSite 260160 544320 FS DO 999 BY 1 STEP 480 0 ;
ROW ROW_76 CoreSite 260160 548100 N DO 999 BY 1 STEP 480 0 ;
ROW ROW_77 CoreSite 260160 551880 FS DO 999 BY 1 STEP 480 0 ;
ROW ROW_78 CoreSite 260160 555660 N DO 999 BY 1 STEP 480 0 ;
ROW ROW_79 CoreSite 260160 559440 FS DO 999 BY 1 STEP 480 0 ;
ROW ROW_80 CoreSite 260160 563220 N DO 999 BY 1 STEP 480 0 ;
ROW ROW_81 CoreSite 260160 567000 FS DO 999 BY 1 STEP 480 0 ;
ROW ROW_82 CoreSite 260160 570780 N DO 999 BY 1 STEP 480 0 ;
ROW ROW_83 CoreSite 260160 574560 FS DO 999 BY 1 STEP 480 0 ;
ROW ROW_84 CoreSite 260160 578340 N DO 999 BY 1 STEP 480 0 ;
ROW ROW_85 CoreSite 260160 582120 FS DO 999 BY 1 STEP 480 0 ;
ROW ROW_86 CoreSite 260160 585900 N DO 999 BY 1 STEP 480 0 ;
ROW ROW_87 CoreSite 260160 589680 FS DO 999 BY 1 STEP 480 0 ;
ROW ROW_88 CoreSite 260160 593460 N DO 999 BY 1 STEP 480 0 ;
ROW ROW_89 CoreSite 260160 597240 FS DO 999 BY 1 STEP 480 0 ;
ROW ROW_90 CoreSite 260160 601020 N DO 999 BY 1 STEP 480 0 ;
ROW ROW_91 CoreSite 260160 604800 FS DO 999 BY 1 STEP 480 0 ;
ROW ROW_92 CoreSite 260160 608580 N DO 999 BY 1 STEP 480 0 ;
ROW ROW_93 CoreSite 260160 612360 FS DO 999 BY 1 STEP 480 0 ;
ROW ROW_94 CoreSite 260160 616140 N DO 999 BY 1 STEP 480 0 ;
ROW ROW_95 CoreSite 260160 619920 FS DO 999 BY 1 STEP 480 0 ;
ROW ROW_96 CoreSite 260160 623700 N DO 999 BY 1 STEP 480 0 ;
ROW ROW_97 CoreSite 260160 627480 FS DO 999 BY 1 STEP 480 0 ;
ROW ROW_98 CoreSite 260160 631260 N DO 999 BY 1 STEP 480 0 ;
ROW ROW_99 CoreSite 260160 635040 FS DO 999 BY 1 STEP 480 0 ;
ROW ROW_100 CoreSite 260160 638820 N DO 999 BY 1 STEP 480 0 ;
ROW ROW_101 CoreSite 260160 642600 FS DO 999 BY 1 STEP 480 0 ;
ROW ROW_102 CoreSite 260160 646380 N DO 999 BY 1 STEP 480 0 ;
ROW ROW_103 CoreSite 260160 650160 FS DO 999 BY 1 STEP 480 0 ;
ROW ROW_104 CoreSite 260160 653940 N DO 999 BY 1 STEP 480 0 ;
ROW ROW_105 CoreSite 260160 657720 FS DO 999 BY 1 STEP 480 0 ;
ROW ROW_106 CoreSite 260160 661500 N DO 999 BY 1 STEP 480 0 ;
ROW ROW_107 CoreSite 260160 665280 FS DO 999 BY 1 STEP 480 0 ;
ROW ROW_108 CoreSite 260160 669060 N DO 999 BY 1 STEP 480 0 ;
ROW ROW_109 CoreSite 260160 672840 FS DO 999 BY 1 STEP 480 0 ;
ROW ROW_110 CoreSite 260160 676620 N DO 999 BY 1 STEP 480 0 ;
ROW ROW_111 CoreSite 260160 680400 FS DO 999 BY 1 STEP 480 0 ;
ROW ROW_112 CoreSite 260160 684180 N DO 999 BY 1 STEP 480 0 ;
ROW ROW_113 CoreSite 260160 687960 FS DO 999 BY 1 STEP 480 0 ;
ROW ROW_114 CoreSite 260160 691740 N DO 999 BY 1 STEP 480 0 ;
ROW ROW_115 CoreSite 260160 695520 FS DO 999 BY 1 STEP 480 0 ;
ROW ROW_116 CoreSite 260160 699300 N DO 999 BY 1 STEP 480 0 ;
ROW ROW_117 CoreSite 260160 703080 FS DO 999 BY 1 STEP 480 0 ;
ROW ROW_118 CoreSite 260160 706860 N DO 999 BY 1 STEP 480 0 ;
ROW ROW_119 CoreSite 260160 710640 FS DO 999 BY 1 STEP 480 0 ;
ROW ROW_120 CoreSite 260160 714420 N DO 999 BY 1 STEP 480 0 ;
ROW ROW_121 CoreSite 260160 718200 FS DO 999 BY 1 STEP 480 0 ;
ROW ROW_122 CoreSite 260160 721980 N DO 999 BY 1 STEP 480 0 ;
ROW ROW_123 CoreSite 260160 725760 FS DO 999 BY 1 STEP 480 0 ;
ROW ROW_124 CoreSite 260160 729540 N DO 999 BY 1 STEP 480 0 ;
ROW ROW_125 CoreSite 260160 733320 FS DO 999 BY 1 STEP 480 0 ;
TRACKS X 420 DO 2380 STEP 420 LAYER Metal1 ;
TRACKS Y 420 DO 2380 STEP 420 LAYER Metal1 ;
TRACKS X 480 DO 2083 STEP 480 LAYER Metal2 ;
TRACKS Y 480 DO 2083 STEP 480 LAYER Metal2 ;
TRACKS X 420 DO 2380 STEP 420 LAYER Metal3 ;
TRACKS Y 420 DO 2380 STEP 420 LAYER Metal3 ;
TRACKS X 480 DO 2083 STEP 480 LAYER Metal4 ;
TRACKS Y 480 DO 2083 STEP 480 LAYER Metal4 ;
TRACKS X 420 DO 2380 STEP 420 LAYER Metal5 ;
TRACKS Y 420 DO 2380 STEP 420 LAYER Metal5 ;
TRACKS X 1640 DO 305 STEP 3280 LAYER TopMetal1 ;
TRACKS Y 1640 DO 305 STEP 3280 LAYER TopMetal1 ;
TRACKS X 2000 DO 250 STEP 4000 LAYER TopMetal2 ;
TRACKS Y 2000 DO 250 STEP 4000 LAYER TopMetal2 ;
COMPONENTS 31 ;
    - u_bunch_n sg13g2_inv_1 + PLACED ( 529920 461160 ) FS ;
    - u_clk_ddr_u_mux sg13g2_mux2_1 + PLACED ( 531840 464940 ) N ;
    - u_clk_ddr_u_test_mux sg13g2_mux2_1 + PLACED ( 540000 472500 ) N ;
    - u_core_q sg13g2_dfrbpq_1 + PLACED ( 510720 468720 ) FS ;
    - u_ddr_0_u_mux sg13g2_mux2_1 + PLACED ( 536640 468720 ) FS ;
    - u_ddr_0_u_test_mux sg13g2_mux2_1 + PLACED ( 540480 464940 ) N ;
    - u_delay_0 sg13g2_dlygate4sd3_1 + PLACED ( 443040 453600 ) FS ;
    - u_delay_1 sg13g2_dlygate4sd3_1 + PLACED ( 453120 461160 ) FS ;
    - u_delay_10 sg13g2_dlygate4sd3_1 + PLACED ( 511680 476280 ) FS ;
    - u_delay_11 sg13g2_dlygate4sd3_1 + PLACED ( 514560 472500 ) N ;
    - u_delay_2 sg13g2_dlygate4sd3_1 + PLACED ( 462240 468720 ) FS ;
    - u_delay_3 sg13g2_dlygate4sd3_1 + PLACED ( 468960 472500 ) N ;
    - u_delay_4 sg13g2_dlygate4sd3_1 + PLACED ( 477120 476280 ) FS ;
    - u_delay_5 sg13g2_dlygate4sd3_1 + PLACED ( 481440 480060 ) N ;
    - u_delay_6 sg13g2_dlygate4sd3_1 + PLACED ( 490080 476280 ) FS ;
    - u_delay_7 sg13g2_dlygate4sd3_1 + PLACED ( 492000 483840 ) FS ;
    - u_delay_8 sg13g2_dlygate4sd3_1 + PLACED ( 498720 480060 ) N ;
    - u_delay_9 sg13g2_dlygate4sd3_1 + PLACED ( 503040 480060 ) N ;
    - u_fall_q sg13g2_dfrbpq_1 + PLACED ( 526080 472500 ) N ;
    - u_high sg13g2_tiehi + PLACED ( 523200 472500 ) N ;
    - u_low sg13g2_tielo + PLACED ( 537600 476280 ) FS ;
    - u_pad_bunch_clk sg13g2_IOPadIn + FIXED ( 360000 0 ) N ;
    - u_pad_core_clk sg13g2_IOPadIn + FIXED ( 260000 0 ) N ;
    - u_pad_d sg13g2_IOPadIn + FIXED ( 660000 0 ) N ;
    - u_pad_out_clk sg13g2_IOPadOut30mA + FIXED ( 1000000 420000 ) W ;
    - u_pad_out_data0 sg13g2_IOPadOut30mA + FIXED ( 1000000 300000 ) W ;
    - u_pad_q sg13g2_IOPadOut30mA + FIXED ( 1000000 540000 ) W ;
    - u_pad_ring_clk sg13g2_IOPadIn + FIXED ( 460000 0 ) N ;
    - u_pad_test_mode sg13g2_IOPadIn + FIXED ( 560000 0 ) N ;
    - u_ring_q sg13g2_dfrbpq_1 + PLACED ( 518880 464940 ) N ;
    - u_rise_q sg13g2_dfrbpq_1 + PLACED ( 523680 468720 ) FS ;
END COMPONENTS
PINS 8 ;
    - bunch_clk + NET bunch_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 399360 360 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 300000 360 ) N ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 700320 360 ) N ;
    - out_clk + NET out_clk + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 999640 460320 ) N ;
    - out_data[0] + NET out_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 999640 340620 ) N ;
    - q + NET q + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 999640 580020 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 500160 360 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 599520 360 ) N ;
END PINS
NETS 36 ;
    - bunch_clk ( PIN bunch_clk ) ( u_pad_bunch_clk pad ) + USE SIGNAL ;
    - bunch_n ( u_fall_q CLK ) ( u_bunch_n Y ) + USE SIGNAL ;
    - bunch_pad ( u_rise_q CLK ) ( u_pad_bunch_clk p2c ) ( u_ddr_0_u_mux S ) ( u_clk_ddr_u_mux S ) ( u_bunch_n A ) + USE SIGNAL ;
    - chain[10] ( u_delay_9 X ) ( u_delay_10 A ) + USE SIGNAL ;
    - chain[11] ( u_delay_11 A ) ( u_delay_10 X ) + USE SIGNAL ;
    - chain[12] ( u_delay_11 X ) ( u_core_q CLK ) + USE SIGNAL ;
    - chain[1] ( u_delay_1 A ) ( u_delay_0 X ) + USE SIGNAL ;
    - chain[2] ( u_delay_2 A ) ( u_delay_1 X ) + USE SIGNAL ;
    - chain[3] ( u_delay_3 A ) ( u_delay_2 X ) + USE SIGNAL ;
    - chain[4] ( u_delay_4 A ) ( u_delay_3 X ) + USE SIGNAL ;
    - chain[5] ( u_delay_5 A ) ( u_delay_4 X ) + USE SIGNAL ;
    - chain[6] ( u_delay_6 A ) ( u_delay_5 X ) + USE SIGNAL ;
    - chain[7] ( u_delay_7 A ) ( u_delay_6 X ) + USE SIGNAL ;
    - chain[8] ( u_delay_8 A ) ( u_delay_7 X ) + USE SIGNAL ;
    - chain[9] ( u_delay_9 A ) ( u_delay_8 X ) + USE SIGNAL ;
    - clock_ddr ( u_clk_ddr_u_test_mux A0 ) ( u_clk_ddr_u_mux X ) + USE SIGNAL ;
    - clock_out ( u_pad_out_clk c2p ) ( u_clk_ddr_u_test_mux X ) + USE SIGNAL ;
    - core_clk ( PIN core_clk ) ( u_pad_core_clk pad ) + USE SIGNAL ;
    - core_pad ( u_pad_core_clk p2c ) ( u_delay_0 A ) + USE SIGNAL ;
    - core_q ( u_ring_q D ) ( u_core_q Q ) + USE SIGNAL ;
    - d ( PIN d ) ( u_pad_d pad ) + USE SIGNAL ;
    - d_pad ( u_pad_d p2c ) ( u_core_q D ) + USE SIGNAL ;
    - data_ddr ( u_ddr_0_u_test_mux A0 ) ( u_ddr_0_u_mux X ) + USE SIGNAL ;
    - data_out ( u_pad_out_data0 c2p ) ( u_ddr_0_u_test_mux X ) + USE SIGNAL ;
    - fall_q ( u_fall_q Q ) ( u_ddr_0_u_mux A0 ) + USE SIGNAL ;
    - high ( u_rise_q RESET_B ) ( u_ring_q RESET_B ) ( u_high L_HI ) ( u_fall_q RESET_B ) ( u_core_q RESET_B ) ( u_clk_ddr_u_mux A1 ) + USE SIGNAL ;
    - low ( u_low L_LO ) ( u_ddr_0_u_test_mux A1 ) ( u_clk_ddr_u_test_mux A1 ) ( u_clk_ddr_u_mux A0 ) + USE SIGNAL ;
    - out_clk ( PIN out_clk ) ( u_pad_out_clk pad ) + USE SIGNAL ;
    - out_data[0] ( PIN out_data[0] ) ( u_pad_out_data0 pad ) + USE SIGNAL ;
    - q ( PIN q ) ( u_pad_q pad ) + USE SIGNAL ;
    - ring_clk ( PIN ring_clk ) ( u_pad_ring_clk pad ) + USE SIGNAL ;
    - ring_pad ( u_ring_q CLK ) ( u_pad_ring_clk p2c ) + USE SIGNAL ;
    - ring_q ( u_rise_q D ) ( u_ring_q Q ) ( u_pad_q c2p ) + USE SIGNAL ;
    - rise_q ( u_rise_q Q ) ( u_fall_q D ) ( u_ddr_0_u_mux A1 ) + USE SIGNAL ;
    - test_mode ( PIN test_mode ) ( u_pad_test_mode pad ) + USE SIGNAL ;
    - test_pad ( u_pad_test_mode p2c ) ( u_ddr_0_u_test_mux S ) ( u_clk_ddr_u_test_mux S ) + USE SIGNAL ;
END NETS
END DESIGN
