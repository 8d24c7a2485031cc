VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sf_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 62160 42160 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 3240 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 3510 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1080 3780 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 1080 4050 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 1080 4320 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 1080 4590 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 1080 4860 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 1080 5130 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 1080 5400 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 1080 5670 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 1080 5940 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 1080 6210 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 1080 6480 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 1080 6750 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 1080 7020 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 1080 7290 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 1080 7560 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 1080 7830 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 1080 8100 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 1080 8370 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 1080 8640 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 1080 8910 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 1080 9180 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 1080 9450 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 1080 9720 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 1080 9990 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 1080 10260 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 1080 10530 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 1080 10800 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 1080 11070 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 1080 11340 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 1080 11610 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 1080 11880 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 1080 12150 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 1080 12420 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 1080 12690 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 1080 12960 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 1080 13230 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 1080 13500 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 1080 13770 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 1080 14040 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 1080 14310 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 1080 14580 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 1080 14850 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 1080 15120 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 1080 15390 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 1080 15660 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 1080 15930 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 1080 16200 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 1080 16470 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 1080 16740 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 1080 17010 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 1080 17280 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 1080 17550 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 1080 17820 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 1080 18090 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 1080 18360 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 1080 18630 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 1080 18900 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t 1080 19170 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_68 asap7sc7p5t 1080 19440 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_69 asap7sc7p5t 1080 19710 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_70 asap7sc7p5t 1080 19980 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_71 asap7sc7p5t 1080 20250 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_72 asap7sc7p5t 1080 20520 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_73 asap7sc7p5t 1080 20790 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_74 asap7sc7p5t 1080 21060 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_75 asap7sc7p5t 1080 21330 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_76 asap7sc7p5t 1080 21600 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_77 asap7sc7p5t 1080 21870 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_78 asap7sc7p5t 1080 22140 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_79 asap7sc7p5t 1080 22410 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_80 asap7sc7p5t 1080 22680 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_81 asap7sc7p5t 1080 22950 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_82 asap7sc7p5t 1080 23220 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_83 asap7sc7p5t 1080 23490 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_84 asap7sc7p5t 1080 23760 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_85 asap7sc7p5t 1080 24030 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_86 asap7sc7p5t 1080 24300 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_87 asap7sc7p5t 1080 24570 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_88 asap7sc7p5t 1080 24840 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_89 asap7sc7p5t 1080 25110 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_90 asap7sc7p5t 1080 25380 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_91 asap7sc7p5t 1080 25650 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_92 asap7sc7p5t 1080 25920 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_93 asap7sc7p5t 1080 26190 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_94 asap7sc7p5t 1080 26460 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_95 asap7sc7p5t 1080 26730 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_96 asap7sc7p5t 1080 27000 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_97 asap7sc7p5t 1080 27270 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_98 asap7sc7p5t 1080 27540 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_99 asap7sc7p5t 1080 27810 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_100 asap7sc7p5t 1080 28080 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_101 asap7sc7p5t 1080 28350 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_102 asap7sc7p5t 1080 28620 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_103 asap7sc7p5t 1080 28890 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_104 asap7sc7p5t 1080 29160 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_105 asap7sc7p5t 1080 29430 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_106 asap7sc7p5t 1080 29700 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_107 asap7sc7p5t 1080 29970 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_108 asap7sc7p5t 1080 30240 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_109 asap7sc7p5t 1080 30510 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_110 asap7sc7p5t 1080 30780 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_111 asap7sc7p5t 1080 31050 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_112 asap7sc7p5t 1080 31320 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_113 asap7sc7p5t 1080 31590 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_114 asap7sc7p5t 1080 31860 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_115 asap7sc7p5t 1080 32130 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_116 asap7sc7p5t 1080 32400 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_117 asap7sc7p5t 1080 32670 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_118 asap7sc7p5t 1080 32940 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_119 asap7sc7p5t 1080 33210 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_120 asap7sc7p5t 1080 33480 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_121 asap7sc7p5t 1080 33750 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_122 asap7sc7p5t 1080 34020 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_123 asap7sc7p5t 1080 34290 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_124 asap7sc7p5t 1080 34560 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_125 asap7sc7p5t 1080 34830 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_126 asap7sc7p5t 1080 35100 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_127 asap7sc7p5t 1080 35370 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_128 asap7sc7p5t 1080 35640 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_129 asap7sc7p5t 1080 35910 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_130 asap7sc7p5t 1080 36180 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_131 asap7sc7p5t 1080 36450 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_132 asap7sc7p5t 1080 36720 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_133 asap7sc7p5t 1080 36990 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_134 asap7sc7p5t 1080 37260 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_135 asap7sc7p5t 1080 37530 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_136 asap7sc7p5t 1080 37800 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_137 asap7sc7p5t 1080 38070 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_138 asap7sc7p5t 1080 38340 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_139 asap7sc7p5t 1080 38610 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_140 asap7sc7p5t 1080 38880 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_141 asap7sc7p5t 1080 39150 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_142 asap7sc7p5t 1080 39420 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_143 asap7sc7p5t 1080 39690 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_144 asap7sc7p5t 1080 39960 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_145 asap7sc7p5t 1080 40230 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_146 asap7sc7p5t 1080 40500 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_147 asap7sc7p5t 1080 40770 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_148 asap7sc7p5t 1080 41040 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_149 asap7sc7p5t 1080 41310 FS DO 1110 BY 1 STEP 54 0 ;
ROW ROW_150 asap7sc7p5t 1080 41580 N DO 1110 BY 1 STEP 54 0 ;
ROW ROW_151 asap7sc7p5t 1080 41850 FS DO 1110 BY 1 STEP 54 0 ;
COMPONENTS 29 ;
    - u_bank0 sf_bank + FIXED ( 1080 1080 ) N ;
    - spare_0_tie TIELOx1_ASAP7_75t_L + FIXED ( 10692 29700 ) FN ;
    - spare_0_nand2 NAND2x1_ASAP7_75t_L + FIXED ( 10476 29970 ) S ;
    - spare_0_nor2 NOR2x1_ASAP7_75t_L + FIXED ( 10152 29970 ) S ;
    - spare_0_inv0 INVx1_ASAP7_75t_L + FIXED ( 10530 30240 ) N ;
    - spare_0_inv1 INVx1_ASAP7_75t_L + FIXED ( 10260 30510 ) S ;
    - spare_0_aoi22 AOI22x1_ASAP7_75t_L + FIXED ( 10098 31050 ) S ;
    - spare_0_mux AO22x1_ASAP7_75t_L + FIXED ( 10044 31320 ) FN ;
    - spare_0_buf BUFx2_ASAP7_75t_L + FIXED ( 10584 31320 ) FN ;
    - spare_0_flop SDFHx1_ASAP7_75t_L + FIXED ( 10638 31860 ) N ;
    - spare_1_tie TIELOx1_ASAP7_75t_L + FIXED ( 30672 29700 ) N ;
    - spare_1_nand2 NAND2x1_ASAP7_75t_L + FIXED ( 30834 29700 ) FN ;
    - spare_1_nor2 NOR2x1_ASAP7_75t_L + FIXED ( 30942 29970 ) FS ;
    - spare_1_inv0 INVx1_ASAP7_75t_L + FIXED ( 30834 30510 ) S ;
    - spare_1_inv1 INVx1_ASAP7_75t_L + FIXED ( 30996 30510 ) S ;
    - spare_1_aoi22 AOI22x1_ASAP7_75t_L + FIXED ( 30726 30780 ) FN ;
    - spare_1_mux AO22x1_ASAP7_75t_L + FIXED ( 30942 31050 ) FS ;
    - spare_1_buf BUFx2_ASAP7_75t_L + FIXED ( 30672 31050 ) S ;
    - spare_1_flop SDFHx1_ASAP7_75t_L + FIXED ( 30024 31860 ) FN ;
    - spare_2_tie TIELOx1_ASAP7_75t_L + FIXED ( 50436 29700 ) FN ;
    - spare_2_nand2 NAND2x1_ASAP7_75t_L + FIXED ( 50112 29700 ) FN ;
    - spare_2_nor2 NOR2x1_ASAP7_75t_L + FIXED ( 50166 29970 ) FS ;
    - spare_2_inv0 INVx1_ASAP7_75t_L + FIXED ( 50166 30240 ) FN ;
    - spare_2_inv1 INVx1_ASAP7_75t_L + FIXED ( 50220 30510 ) FS ;
    - spare_2_aoi22 AOI22x1_ASAP7_75t_L + FIXED ( 50058 30780 ) N ;
    - spare_2_mux AO22x1_ASAP7_75t_L + FIXED ( 50112 31320 ) N ;
    - spare_2_buf BUFx2_ASAP7_75t_L + FIXED ( 50166 31050 ) S ;
    - spare_2_flop SDFHx1_ASAP7_75t_L + FIXED ( 50004 31860 ) N ;
    - clkbuf_0_clk_core BUFx4_ASAP7_75t_L + PLACED ( 30024 36720 ) N ;
END COMPONENTS
PINS 6 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 33 ;
    - clk_core ( PIN clk_core ) ( clkbuf_0_clk_core A ) ( u_bank0 clk_core ) + USE SIGNAL ;
    - clknet_0_clk_core ( clkbuf_0_clk_core Y ) ( spare_0_flop CLK ) ( spare_1_flop CLK ) ( spare_2_flop CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( spare_0_flop SE ) ( spare_1_flop SE ) ( spare_2_flop SE ) ( u_bank0 scan_en ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( spare_0_flop SI ) + USE SIGNAL ;
    - scan_link0 ( spare_0_flop QN ) ( spare_1_flop SI ) + USE SIGNAL ;
    - scan_link1 ( spare_1_flop QN ) ( spare_2_flop SI ) + USE SIGNAL ;
    - scan_out[0] ( spare_2_flop QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[8] ( PIN scan_in[8] ) ( u_bank0 scan_in[0] ) + USE SIGNAL ;
    - scan_out[8] ( u_bank0 scan_out[0] ) ( PIN scan_out[8] ) + USE SIGNAL ;
    - spare_0_aoi22_Y ( spare_0_aoi22 Y ) + USE SIGNAL
      + ROUTED M1 ( 10125 31131 ) VIA12 ( 10161 * ) ;
    - spare_0_buf_Y ( spare_0_buf Y ) + USE SIGNAL
      + ROUTED M1 ( 10611 31365 ) VIA12 ( 10647 * ) ;
    - spare_0_inv0_Y ( spare_0_inv0 Y ) + USE SIGNAL
      + ROUTED M1 ( 10665 30285 ) VIA12 ( 10701 * ) ;
    - spare_0_inv1_Y ( spare_0_inv1 Y ) + USE SIGNAL
      + ROUTED M1 ( 10287 30555 ) VIA12 ( 10323 * ) ;
    - spare_0_low ( spare_0_tie L ) ( spare_0_nand2 A ) ( spare_0_nand2 B ) ( spare_0_nor2 A ) ( spare_0_nor2 B ) ( spare_0_inv0 A ) ( spare_0_inv1 A )
      ( spare_0_aoi22 A1 ) ( spare_0_aoi22 A2 ) ( spare_0_aoi22 B1 ) ( spare_0_aoi22 B2 ) ( spare_0_mux A1 ) ( spare_0_mux A2 ) ( spare_0_mux B1 ) ( spare_0_mux B2 )
      ( spare_0_buf A ) ( spare_0_flop D ) + USE SIGNAL
      + ROUTED M2 ( 10773 30015 ) RECT ( 5 -9 23 9 ) 
      NEW M2 ( 10557 30285 ) RECT ( 5 -9 23 9 ) 
      NEW M3 ( 10953 31401 ) ( * 31977 )
      NEW M3 ( 10773 30015 ) ( * 30051 )
      NEW M3 ( 10773 29889 ) ( * 30015 )
      NEW M3 ( 10557 31167 ) ( * 31203 )
      NEW M3 ( 10557 31131 ) ( * 31167 )
      NEW M3 ( 10557 30555 ) ( * 31131 )
      NEW M3 ( 10557 30285 ) ( * 30555 )
      NEW M3 ( 10557 30051 ) ( * 30285 )
      NEW M3 ( 10521 31401 ) ( * 31437 )
      NEW M3 ( 10521 31365 ) ( * 31401 )
      NEW M3 ( 10521 31203 ) ( * 31365 )
      NEW M2 ( 10341 31437 ) ( 10521 * )
      NEW M2 ( 10827 31401 ) ( 10953 * )
      NEW M2 ( 10521 31401 ) ( 10827 * )
      NEW M2 ( 10395 31401 ) ( 10521 * )
      NEW M2 ( 10287 31401 ) ( 10395 * )
      NEW M2 ( 10503 31365 ) ( 10521 * )
      NEW M2 ( 10521 31203 ) ( 10557 * )
      NEW M2 ( 10395 31203 ) ( 10521 * )
      NEW M2 ( 10287 31167 ) ( 10557 * )
      NEW M2 ( 10179 31167 ) ( 10287 * )
      NEW M2 ( 10449 31131 ) ( 10557 * )
      NEW M2 ( 10395 30555 ) ( 10557 * )
      NEW M2 ( 10557 30051 ) ( 10773 * )
      NEW M2 ( 10449 30051 ) ( 10557 * )
      NEW M2 ( 10341 30051 ) ( 10449 * )
      NEW M2 ( 10719 29889 ) ( 10773 * )
      NEW M2 ( 10953 31977 ) VIA23
      NEW M2 ( 10521 31437 ) VIA23
      NEW M2 ( 10953 31401 ) VIA23
      NEW M2 ( 10521 31401 ) VIA23
      NEW M2 ( 10521 31365 ) VIA23
      NEW M2 ( 10557 31203 ) VIA23
      NEW M2 ( 10521 31203 ) VIA23
      NEW M2 ( 10557 31167 ) VIA23
      NEW M2 ( 10557 31131 ) VIA23
      NEW M2 ( 10557 30555 ) VIA23
      NEW M2 ( 10557 30285 ) VIA23
      NEW M2 ( 10773 30051 ) VIA23
      NEW M2 ( 10557 30051 ) VIA23
      NEW M2 ( 10773 30015 ) VIA23
      NEW M2 ( 10773 29889 ) VIA23
      NEW M1 ( 10341 31437 ) VIA12
      NEW M1 ( 10827 31401 ) VIA12
      NEW M1 ( 10395 31401 ) VIA12
      NEW M1 ( 10287 31401 ) VIA12
      NEW M1 ( 10503 31365 ) VIA12
      NEW M1 ( 10395 31203 ) VIA12
      NEW M1 ( 10287 31167 ) VIA12
      NEW M1 ( 10179 31167 ) VIA12
      NEW M1 ( 10449 31131 ) VIA12
      NEW M1 ( 10395 30555 ) VIA12
      NEW M1 ( 10557 30285 ) VIA12
      NEW M1 ( 10557 30051 ) VIA12
      NEW M1 ( 10449 30051 ) VIA12
      NEW M1 ( 10341 30051 ) VIA12
      NEW M1 ( 10773 30015 ) VIA12
      NEW M1 ( 10719 29889 ) VIA12 ;
    - spare_0_mux_Y ( spare_0_mux Y ) + USE SIGNAL
      + ROUTED M1 ( 10071 31365 ) VIA12 ( 10107 * ) ;
    - spare_0_nand2_Y ( spare_0_nand2 Y ) + USE SIGNAL
      + ROUTED M1 ( 10503 30015 ) VIA12 ( 10539 * ) ;
    - spare_0_nor2_Y ( spare_0_nor2 Y ) + USE SIGNAL
      + ROUTED M1 ( 10179 30051 ) VIA12 ( 10215 * ) ;
    - spare_1_aoi22_Y ( spare_1_aoi22 Y ) + USE SIGNAL
      + ROUTED M1 ( 30753 30825 ) VIA12 ( 30789 * ) ;
    - spare_1_buf_Y ( spare_1_buf Y ) + USE SIGNAL
      + ROUTED M1 ( 30699 31095 ) VIA12 ( 30735 * ) ;
    - spare_1_inv0_Y ( spare_1_inv0 Y ) + USE SIGNAL
      + ROUTED M1 ( 30861 30555 ) VIA12 ( 30897 * ) ;
    - spare_1_inv1_Y ( spare_1_inv1 Y ) + USE SIGNAL
      + ROUTED M1 ( 31023 30591 ) VIA12 ( 31059 * ) ;
    - spare_1_low ( spare_1_tie L ) ( spare_1_nand2 A ) ( spare_1_nand2 B ) ( spare_1_nor2 A ) ( spare_1_nor2 B ) ( spare_1_inv0 A ) ( spare_1_inv1 A )
      ( spare_1_aoi22 A1 ) ( spare_1_aoi22 A2 ) ( spare_1_aoi22 B1 ) ( spare_1_aoi22 B2 ) ( spare_1_mux A1 ) ( spare_1_mux A2 ) ( spare_1_mux B1 ) ( spare_1_mux B2 )
      ( spare_1_buf A ) ( spare_1_flop D ) + USE SIGNAL
      + ROUTED M2 ( 31131 31203 ) RECT ( 5 -9 23 9 ) 
      NEW M2 ( 31131 29781 ) RECT ( 5 -9 23 9 ) 
      NEW M3 ( 31131 31203 ) ( * 31977 )
      NEW M3 ( 31131 31167 ) ( * 31203 )
      NEW M3 ( 31131 31131 ) ( * 31167 )
      NEW M3 ( 31131 30897 ) ( * 31131 )
      NEW M3 ( 31131 30861 ) ( * 30897 )
      NEW M3 ( 31131 30555 ) ( * 30861 )
      NEW M3 ( 31131 30051 ) ( * 30555 )
      NEW M3 ( 31131 29817 ) ( * 30051 )
      NEW M3 ( 31131 29781 ) ( * 29817 )
      NEW M2 ( 31059 31977 ) ( 31131 * )
      NEW M2 ( 31131 31167 ) ( 31185 * )
      NEW M2 ( 30969 31167 ) ( 31131 * )
      NEW M2 ( 31077 31131 ) ( 31131 * )
      NEW M2 ( 30915 31131 ) ( 31077 * )
      NEW M2 ( 31077 30897 ) ( 31131 * )
      NEW M2 ( 30915 30897 ) ( 31077 * )
      NEW M2 ( 31023 30861 ) ( 31131 * )
      NEW M2 ( 30807 30861 ) ( 31023 * )
      NEW M2 ( 30969 30555 ) ( 31131 * )
      NEW M2 ( 31077 30051 ) ( 31131 * )
      NEW M2 ( 30969 30051 ) ( 31077 * )
      NEW M2 ( 30915 29817 ) ( 31131 * )
      NEW M2 ( 30807 29817 ) ( 30915 * )
      NEW M2 ( 31131 31977 ) VIA23
      NEW M2 ( 31131 31203 ) VIA23
      NEW M2 ( 31131 31167 ) VIA23
      NEW M2 ( 31131 31131 ) VIA23
      NEW M2 ( 31131 30897 ) VIA23
      NEW M2 ( 31131 30861 ) VIA23
      NEW M2 ( 31131 30555 ) VIA23
      NEW M2 ( 31131 30051 ) VIA23
      NEW M2 ( 31131 29817 ) VIA23
      NEW M2 ( 31131 29781 ) VIA23
      NEW M1 ( 31131 31203 ) VIA12
      NEW M1 ( 31185 31167 ) VIA12
      NEW M1 ( 30969 31167 ) VIA12
      NEW M1 ( 31077 31131 ) VIA12
      NEW M1 ( 30915 31131 ) VIA12
      NEW M1 ( 31077 30897 ) VIA12
      NEW M1 ( 30915 30897 ) VIA12
      NEW M1 ( 31023 30861 ) VIA12
      NEW M1 ( 30807 30861 ) VIA12
      NEW M1 ( 31131 30555 ) VIA12
      NEW M1 ( 30969 30555 ) VIA12
      NEW M1 ( 31077 30051 ) VIA12
      NEW M1 ( 30969 30051 ) VIA12
      NEW M1 ( 30915 29817 ) VIA12
      NEW M1 ( 30807 29817 ) VIA12
      NEW M1 ( 31131 29781 ) VIA12 ;
    - spare_1_mux_Y ( spare_1_mux Y ) + USE SIGNAL
      + ROUTED M1 ( 31401 31095 ) VIA12 ( 31437 * ) ;
    - spare_1_nand2_Y ( spare_1_nand2 Y ) + USE SIGNAL
      + ROUTED M1 ( 30861 29781 ) VIA12 ( 30897 * ) ;
    - spare_1_nor2_Y ( spare_1_nor2 Y ) + USE SIGNAL
      + ROUTED M1 ( 31239 30051 ) VIA12 ( 31275 * ) ;
    - spare_2_aoi22_Y ( spare_2_aoi22 Y ) + USE SIGNAL
      + ROUTED M1 ( 50571 30825 ) VIA12 ( 50607 * ) ;
    - spare_2_buf_Y ( spare_2_buf Y ) + USE SIGNAL
      + ROUTED M1 ( 50193 31095 ) VIA12 ( 50229 * ) ;
    - spare_2_inv0_Y ( spare_2_inv0 Y ) + USE SIGNAL
      + ROUTED M1 ( 50193 30285 ) VIA12 ( 50229 * ) ;
    - spare_2_inv1_Y ( spare_2_inv1 Y ) + USE SIGNAL
      + ROUTED M1 ( 50355 30555 ) VIA12 ( 50391 * ) ;
    - spare_2_low ( spare_2_tie L ) ( spare_2_nand2 A ) ( spare_2_nand2 B ) ( spare_2_nor2 A ) ( spare_2_nor2 B ) ( spare_2_inv0 A ) ( spare_2_inv1 A )
      ( spare_2_aoi22 A1 ) ( spare_2_aoi22 A2 ) ( spare_2_aoi22 B1 ) ( spare_2_aoi22 B2 ) ( spare_2_mux A1 ) ( spare_2_mux A2 ) ( spare_2_mux B1 ) ( spare_2_mux B2 )
      ( spare_2_buf A ) ( spare_2_flop D ) + USE SIGNAL
      + ROUTED M2 ( 50301 30285 ) RECT ( 5 -9 23 9 ) 
      NEW M3 ( 50445 29781 ) ( * 29817 )
      NEW M3 ( 50445 29745 ) ( * 29781 )
      NEW M3 ( 50301 30051 ) ( * 30285 )
      NEW M3 ( 50121 31401 ) ( * 31437 )
      NEW M3 ( 50121 31365 ) ( * 31401 )
      NEW M3 ( 50121 31131 ) ( * 31365 )
      NEW M3 ( 50121 30897 ) ( * 31131 )
      NEW M3 ( 50121 30861 ) ( * 30897 )
      NEW M3 ( 50121 30555 ) ( * 30861 )
      NEW M3 ( 50121 30051 ) ( * 30555 )
      NEW M3 ( 50121 29817 ) ( * 30051 )
      NEW M3 ( 50085 31437 ) ( * 31977 )
      NEW M2 ( 50085 31977 ) ( 50301 * )
      NEW M2 ( 50121 31437 ) ( 50301 * )
      NEW M2 ( 50085 31437 ) ( 50121 * )
      NEW M2 ( 50247 31401 ) ( 50355 * )
      NEW M2 ( 50121 31401 ) ( 50247 * )
      NEW M2 ( 50121 31365 ) ( 50139 * )
      NEW M2 ( 50121 31131 ) ( 50409 * )
      NEW M2 ( 50247 30897 ) ( 50409 * )
      NEW M2 ( 50121 30897 ) ( 50247 * )
      NEW M2 ( 50301 30861 ) ( 50517 * )
      NEW M2 ( 50121 30861 ) ( 50301 * )
      NEW M2 ( 50121 30555 ) ( 50247 * )
      NEW M2 ( 50193 30051 ) ( 50301 * )
      NEW M2 ( 50121 30051 ) ( 50193 * )
      NEW M2 ( 50193 29817 ) ( 50445 * )
      NEW M2 ( 50121 29817 ) ( 50193 * )
      NEW M2 ( 50409 29781 ) ( 50445 * )
      NEW M2 ( 50445 29745 ) ( 50463 * )
      NEW M2 ( 50085 31977 ) VIA23
      NEW M2 ( 50121 31437 ) VIA23
      NEW M2 ( 50085 31437 ) VIA23
      NEW M2 ( 50121 31401 ) VIA23
      NEW M2 ( 50121 31365 ) VIA23
      NEW M2 ( 50121 31131 ) VIA23
      NEW M2 ( 50121 30897 ) VIA23
      NEW M2 ( 50121 30861 ) VIA23
      NEW M2 ( 50121 30555 ) VIA23
      NEW M2 ( 50301 30285 ) VIA23
      NEW M2 ( 50301 30051 ) VIA23
      NEW M2 ( 50121 30051 ) VIA23
      NEW M2 ( 50445 29817 ) VIA23
      NEW M2 ( 50121 29817 ) VIA23
      NEW M2 ( 50445 29781 ) VIA23
      NEW M2 ( 50445 29745 ) VIA23
      NEW M1 ( 50301 31437 ) VIA12
      NEW M1 ( 50355 31401 ) VIA12
      NEW M1 ( 50247 31401 ) VIA12
      NEW M1 ( 50139 31365 ) VIA12
      NEW M1 ( 50409 31131 ) VIA12
      NEW M1 ( 50409 30897 ) VIA12
      NEW M1 ( 50247 30897 ) VIA12
      NEW M1 ( 50517 30861 ) VIA12
      NEW M1 ( 50301 30861 ) VIA12
      NEW M1 ( 50247 30555 ) VIA12
      NEW M1 ( 50301 30285 ) VIA12
      NEW M1 ( 50301 30051 ) VIA12
      NEW M1 ( 50193 30051 ) VIA12
      NEW M1 ( 50193 29817 ) VIA12
      NEW M1 ( 50409 29781 ) VIA12
      NEW M1 ( 50463 29745 ) VIA12 ;
    - spare_2_mux_Y ( spare_2_mux Y ) + USE SIGNAL
      + ROUTED M1 ( 50571 31365 ) VIA12 ( 50607 * ) ;
    - spare_2_nand2_Y ( spare_2_nand2 Y ) + USE SIGNAL
      + ROUTED M1 ( 50139 29781 ) VIA12 ( 50175 * ) ;
    - spare_2_nor2_Y ( spare_2_nor2 Y ) + USE SIGNAL
      + ROUTED M1 ( 50463 30051 ) VIA12 ( 50499 * ) ;
END NETS
END DESIGN
