VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sf_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 20000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1070 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 1070 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 1070 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 1070 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 1070 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 1070 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 1070 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 FS DO 1070 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 3240 N DO 1070 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 3510 FS DO 1070 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1080 3780 N DO 1070 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 1080 4050 FS DO 1070 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 1080 4320 N DO 1070 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 1080 4590 FS DO 1070 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 1080 4860 N DO 1070 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 1080 5130 FS DO 1070 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 1080 5400 N DO 1070 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 1080 5670 FS DO 1070 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 1080 5940 N DO 1070 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 1080 6210 FS DO 1070 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 1080 6480 N DO 1070 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 1080 6750 FS DO 1070 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 1080 7020 N DO 1070 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 1080 7290 FS DO 1070 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 1080 7560 N DO 1070 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 1080 7830 FS DO 1070 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 1080 8100 N DO 1070 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 1080 8370 FS DO 1070 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 1080 8640 N DO 1070 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 1080 8910 FS DO 1070 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 1080 9180 N DO 1070 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 1080 9450 FS DO 1070 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 1080 9720 N DO 1070 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 1080 9990 FS DO 1070 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 1080 10260 N DO 1070 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 1080 10530 FS DO 1070 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 1080 10800 N DO 1070 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 1080 11070 FS DO 1070 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 1080 11340 N DO 1070 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 1080 11610 FS DO 1070 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 1080 11880 N DO 1070 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 1080 12150 FS DO 1070 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 1080 12420 N DO 1070 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 1080 12690 FS DO 1070 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 1080 12960 N DO 1070 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 1080 13230 FS DO 1070 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 1080 13500 N DO 1070 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 1080 13770 FS DO 1070 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 1080 14040 N DO 1070 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 1080 14310 FS DO 1070 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 1080 14580 N DO 1070 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 1080 14850 FS DO 1070 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 1080 15120 N DO 1070 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 1080 15390 FS DO 1070 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 1080 15660 N DO 1070 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 1080 15930 FS DO 1070 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 1080 16200 N DO 1070 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 1080 16470 FS DO 1070 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 1080 16740 N DO 1070 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 1080 17010 FS DO 1070 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 1080 17280 N DO 1070 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 1080 17550 FS DO 1070 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 1080 17820 N DO 1070 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 1080 18090 FS DO 1070 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 1080 18360 N DO 1070 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 1080 18630 FS DO 1070 BY 1 STEP 54 0 ;
COMPONENTS 35 ;
    - spare_0_tie TIELOx1_ASAP7_75t_L + FIXED ( 10044 7560 ) N ;
    - spare_0_nand2 NAND2x1_ASAP7_75t_L + FIXED ( 10044 7830 ) FS ;
    - spare_0_nor2 NOR2x1_ASAP7_75t_L + FIXED ( 10044 8100 ) N ;
    - spare_0_inv0 INVx1_ASAP7_75t_L + FIXED ( 10044 8370 ) FS ;
    - spare_0_inv1 INVx1_ASAP7_75t_L + FIXED ( 10044 8640 ) N ;
    - spare_0_aoi22 AOI22x1_ASAP7_75t_L + FIXED ( 10044 8910 ) FS ;
    - spare_0_mux AO22x1_ASAP7_75t_L + FIXED ( 10044 9180 ) N ;
    - spare_0_buf BUFx2_ASAP7_75t_L + FIXED ( 10044 9450 ) FS ;
    - spare_0_flop SDFHx1_ASAP7_75t_L + FIXED ( 10044 9720 ) N ;
    - spare_1_tie TIELOx1_ASAP7_75t_L + FIXED ( 30024 7560 ) N ;
    - spare_1_nand2 NAND2x1_ASAP7_75t_L + FIXED ( 30024 7830 ) FS ;
    - spare_1_nor2 NOR2x1_ASAP7_75t_L + FIXED ( 30024 8100 ) N ;
    - spare_1_inv0 INVx1_ASAP7_75t_L + FIXED ( 30024 8370 ) FS ;
    - spare_1_inv1 INVx1_ASAP7_75t_L + FIXED ( 30024 8640 ) N ;
    - spare_1_aoi22 AOI22x1_ASAP7_75t_L + FIXED ( 30024 8910 ) FS ;
    - spare_1_mux AO22x1_ASAP7_75t_L + FIXED ( 30024 9180 ) N ;
    - spare_1_buf BUFx2_ASAP7_75t_L + FIXED ( 30024 9450 ) FS ;
    - spare_1_flop SDFHx1_ASAP7_75t_L + FIXED ( 30024 9720 ) N ;
    - spare_2_tie TIELOx1_ASAP7_75t_L + FIXED ( 50004 7560 ) N ;
    - spare_2_nand2 NAND2x1_ASAP7_75t_L + FIXED ( 50004 7830 ) FS ;
    - spare_2_nor2 NOR2x1_ASAP7_75t_L + FIXED ( 50004 8100 ) N ;
    - spare_2_inv0 INVx1_ASAP7_75t_L + FIXED ( 50004 8370 ) FS ;
    - spare_2_inv1 INVx1_ASAP7_75t_L + FIXED ( 50004 8640 ) N ;
    - spare_2_aoi22 AOI22x1_ASAP7_75t_L + FIXED ( 50004 8910 ) FS ;
    - spare_2_mux AO22x1_ASAP7_75t_L + FIXED ( 50004 9180 ) N ;
    - spare_2_buf BUFx2_ASAP7_75t_L + FIXED ( 50004 9450 ) FS ;
    - spare_2_flop SDFHx1_ASAP7_75t_L + FIXED ( 50004 9720 ) N ;
    - clkbuf_0_clk_core BUFx4_ASAP7_75t_L + PLACED ( 30024 9180 ) N ;
    - u_gate.u_icg ICGx1_ASAP7_75t_L + PLACED ( 30024 10530 ) FS ;
    - u_state_reg SDFHx1_ASAP7_75t_L + PLACED ( 32022 10530 ) FS ;
    - hold12 HB1xp67_ASAP7_75t_L + PLACED ( 30024 1080 ) N ;
    - output3 BUFx2_ASAP7_75t_L + PLACED ( 56052 1080 ) N ;
    - u_enable_reg INVx1_ASAP7_75t_L + PLACED ( 33048 9180 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_L + PLACED ( 2052 1080 ) N ;
END COMPONENTS
PINS 4 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 36 ;
    - clk_core ( PIN clk_core ) ( clkbuf_0_clk_core A ) + USE SIGNAL ;
    - clknet_0_clk_core ( clkbuf_0_clk_core Y ) ( u_gate.u_icg CLK ) ( spare_0_flop CLK ) ( spare_2_flop CLK ) ( spare_1_flop CLK ) + USE SIGNAL ;
    - gated_clk ( u_gate.u_icg GCLK ) ( u_state_reg CLK ) + USE SIGNAL ;
    - enable ( u_enable_reg Y ) ( u_gate.u_icg ENA ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_gate.u_icg SE ) ( u_state_reg SE ) ( spare_0_flop SE ) ( spare_1_flop SE ) ( spare_2_flop SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( hold12 A ) + USE SIGNAL ;
    - hold_net12 ( hold12 Y ) ( u_state_reg SI ) + USE SIGNAL ;
    - scan_link0 ( u_state_reg QN ) ( spare_0_flop SI ) ( u_enable_reg A ) + USE SIGNAL ;
    - scan_link1 ( spare_0_flop QN ) ( spare_1_flop SI ) + USE SIGNAL ;
    - scan_link2 ( spare_1_flop QN ) ( spare_2_flop SI ) + USE SIGNAL ;
    - scan_link3 ( spare_2_flop QN ) ( output3 A ) + USE SIGNAL ;
    - scan_out[0] ( output3 Y ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - spare_0_aoi22_Y ( spare_0_aoi22 Y ) + USE SIGNAL
      + ROUTED M1 ( 10557 8991 ) VIA12 ( 10593 * ) ;
    - spare_0_buf_Y ( spare_0_buf Y ) + USE SIGNAL
      + ROUTED M1 ( 10287 9495 ) VIA12 ( 10323 * ) ;
    - spare_0_inv0_Y ( spare_0_inv0 Y ) + USE SIGNAL
      + ROUTED M1 ( 10179 8415 ) VIA12 ( 10215 * ) ;
    - spare_0_inv1_Y ( spare_0_inv1 Y ) + USE SIGNAL
      + ROUTED M1 ( 10179 8685 ) VIA12 ( 10215 * ) ;
    - spare_0_low ( spare_0_tie L ) ( spare_0_nand2 A ) ( spare_0_nand2 B ) ( spare_0_nor2 A ) ( spare_0_nor2 B ) ( spare_0_inv0 A ) ( spare_0_inv1 A )
      ( spare_0_aoi22 A1 ) ( spare_0_aoi22 A2 ) ( spare_0_aoi22 B1 ) ( spare_0_aoi22 B2 ) ( spare_0_mux A1 ) ( spare_0_mux A2 ) ( spare_0_mux B1 ) ( spare_0_mux B2 )
      ( spare_0_buf A ) ( spare_0_flop D ) + USE SIGNAL
      + ROUTED M2 ( 10071 8685 ) RECT ( 5 -9 23 9 ) 
      NEW M1 ( 10071 7875 ) ( * 7911 )
      NEW M1 ( 10071 7911 ) ( 10287 * )
      NEW M2 ( 10071 8415 ) RECT ( 5 -9 23 9 ) 
      NEW M2 ( 10071 8145 ) RECT ( 5 -9 23 9 ) 
      NEW M2 ( 10071 7875 ) RECT ( 5 -9 23 9 ) 
      NEW M3 ( 10359 9531 ) ( * 9837 )
      NEW M3 ( 10107 9297 ) ( * 9531 )
      NEW M3 ( 10107 9261 ) ( * 9297 )
      NEW M3 ( 10107 9225 ) ( * 9261 )
      NEW M3 ( 10107 9063 ) ( * 9225 )
      NEW M3 ( 10071 9027 ) ( * 9063 )
      NEW M3 ( 10071 8991 ) ( * 9027 )
      NEW M3 ( 10071 8685 ) ( * 8991 )
      NEW M3 ( 10071 8415 ) ( * 8685 )
      NEW M3 ( 10071 8181 ) ( * 8415 )
      NEW M3 ( 10071 8145 ) ( * 8181 )
      NEW M3 ( 10071 7911 ) ( * 8145 )
      NEW M3 ( 10071 7875 ) ( * 7911 )
      NEW M3 ( 10071 7749 ) ( * 7875 )
      NEW M2 ( 10107 9531 ) ( 10359 * )
      NEW M2 ( 10071 9531 ) ( 10107 * )
      NEW M2 ( 10107 9297 ) ( 10233 * )
      NEW M2 ( 10179 9261 ) ( 10287 * )
      NEW M2 ( 10107 9261 ) ( 10179 * )
      NEW M2 ( 10071 9225 ) ( 10107 * )
      NEW M2 ( 10107 9063 ) ( 10287 * )
      NEW M2 ( 10071 9063 ) ( 10107 * )
      NEW M2 ( 10395 9027 ) ( 10503 * )
      NEW M2 ( 10071 9027 ) ( 10395 * )
      NEW M2 ( 10071 8991 ) ( 10233 * )
      NEW M2 ( 10071 8181 ) ( 10179 * )
      NEW M2 ( 10071 7911 ) ( 10287 * )
      NEW M2 ( 10071 7749 ) ( 10179 * )
      NEW M2 ( 10359 9837 ) VIA23
      NEW M2 ( 10359 9531 ) VIA23
      NEW M2 ( 10107 9531 ) VIA23
      NEW M2 ( 10107 9297 ) VIA23
      NEW M2 ( 10107 9261 ) VIA23
      NEW M2 ( 10107 9225 ) VIA23
      NEW M2 ( 10107 9063 ) VIA23
      NEW M2 ( 10071 9063 ) VIA23
      NEW M2 ( 10071 9027 ) VIA23
      NEW M2 ( 10071 8991 ) VIA23
      NEW M2 ( 10071 8685 ) VIA23
      NEW M2 ( 10071 8415 ) VIA23
      NEW M2 ( 10071 8181 ) VIA23
      NEW M2 ( 10071 8145 ) VIA23
      NEW M2 ( 10071 7911 ) VIA23
      NEW M2 ( 10071 7875 ) VIA23
      NEW M2 ( 10071 7749 ) VIA23
      NEW M1 ( 10071 9531 ) VIA12
      NEW M1 ( 10233 9297 ) VIA12
      NEW M1 ( 10287 9261 ) VIA12
      NEW M1 ( 10179 9261 ) VIA12
      NEW M1 ( 10071 9225 ) VIA12
      NEW M1 ( 10287 9063 ) VIA12
      NEW M1 ( 10503 9027 ) VIA12
      NEW M1 ( 10395 9027 ) VIA12
      NEW M1 ( 10233 8991 ) VIA12
      NEW M1 ( 10071 8685 ) VIA12
      NEW M1 ( 10071 8415 ) VIA12
      NEW M1 ( 10179 8181 ) VIA12
      NEW M1 ( 10071 8145 ) VIA12
      NEW M1 ( 10287 7911 ) VIA12
      NEW M1 ( 10071 7875 ) VIA12
      NEW M1 ( 10179 7749 ) VIA12 ;
    - spare_0_mux_Y ( spare_0_mux Y ) + USE SIGNAL
      + ROUTED M1 ( 10503 9225 ) VIA12 ( 10539 * ) ;
    - spare_0_nand2_Y ( spare_0_nand2 Y ) + USE SIGNAL
      + ROUTED M1 ( 10341 7875 ) VIA12 ( 10377 * ) ;
    - spare_0_nor2_Y ( spare_0_nor2 Y ) + USE SIGNAL
      + ROUTED M1 ( 10341 8145 ) VIA12 ( 10377 * ) ;
    - spare_1_aoi22_Y ( spare_1_aoi22 Y ) + USE SIGNAL
      + ROUTED M1 ( 30537 8991 ) VIA12 ( 30573 * ) ;
    - spare_1_buf_Y ( spare_1_buf Y ) + USE SIGNAL
      + ROUTED M1 ( 30267 9495 ) VIA12 ( 30303 * ) ;
    - spare_1_inv0_Y ( spare_1_inv0 Y ) + USE SIGNAL
      + ROUTED M1 ( 30159 8415 ) VIA12 ( 30195 * ) ;
    - spare_1_inv1_Y ( spare_1_inv1 Y ) + USE SIGNAL
      + ROUTED M1 ( 30159 8685 ) VIA12 ( 30195 * ) ;
    - spare_1_low ( spare_1_tie L ) ( spare_1_nand2 A ) ( spare_1_nand2 B ) ( spare_1_nor2 A ) ( spare_1_nor2 B ) ( spare_1_inv0 A ) ( spare_1_inv1 A )
      ( spare_1_aoi22 A1 ) ( spare_1_aoi22 A2 ) ( spare_1_aoi22 B1 ) ( spare_1_aoi22 B2 ) ( spare_1_mux A1 ) ( spare_1_mux A2 ) ( spare_1_mux B1 ) ( spare_1_mux B2 )
      ( spare_1_buf A ) ( spare_1_flop D ) + USE SIGNAL
      + ROUTED M2 ( 30159 8181 ) RECT ( 5 -9 23 9 ) 
      NEW M2 ( 30159 7749 ) RECT ( 5 -9 23 9 ) 
      NEW M3 ( 30159 8145 ) ( * 8181 )
      NEW M3 ( 30159 7911 ) ( * 8145 )
      NEW M3 ( 30159 7875 ) ( * 7911 )
      NEW M3 ( 30159 7749 ) ( * 7875 )
      NEW M3 ( 30015 9531 ) ( * 9837 )
      NEW M3 ( 30015 9297 ) ( * 9531 )
      NEW M3 ( 30015 9261 ) ( * 9297 )
      NEW M3 ( 30015 9225 ) ( * 9261 )
      NEW M3 ( 30015 9063 ) ( * 9225 )
      NEW M3 ( 30015 9027 ) ( * 9063 )
      NEW M3 ( 30015 8991 ) ( * 9027 )
      NEW M3 ( 30015 8685 ) ( * 8991 )
      NEW M3 ( 30015 8415 ) ( * 8685 )
      NEW M3 ( 30015 8145 ) ( * 8415 )
      NEW M2 ( 30015 9837 ) ( 30339 * )
      NEW M2 ( 30015 9531 ) ( 30051 * )
      NEW M2 ( 30015 9297 ) ( 30213 * )
      NEW M2 ( 30159 9261 ) ( 30267 * )
      NEW M2 ( 30015 9261 ) ( 30159 * )
      NEW M2 ( 30015 9225 ) ( 30051 * )
      NEW M2 ( 30015 9063 ) ( 30267 * )
      NEW M2 ( 30375 9027 ) ( 30483 * )
      NEW M2 ( 30015 9027 ) ( 30375 * )
      NEW M2 ( 30015 8991 ) ( 30213 * )
      NEW M2 ( 30015 8685 ) ( 30051 * )
      NEW M2 ( 30015 8415 ) ( 30051 * )
      NEW M2 ( 30051 8145 ) ( 30159 * )
      NEW M2 ( 30015 8145 ) ( 30051 * )
      NEW M2 ( 30159 7911 ) ( 30267 * )
      NEW M2 ( 30051 7875 ) ( 30159 * )
      NEW M2 ( 30015 9837 ) VIA23
      NEW M2 ( 30015 9531 ) VIA23
      NEW M2 ( 30015 9297 ) VIA23
      NEW M2 ( 30015 9261 ) VIA23
      NEW M2 ( 30015 9225 ) VIA23
      NEW M2 ( 30015 9063 ) VIA23
      NEW M2 ( 30015 9027 ) VIA23
      NEW M2 ( 30015 8991 ) VIA23
      NEW M2 ( 30015 8685 ) VIA23
      NEW M2 ( 30015 8415 ) VIA23
      NEW M2 ( 30159 8181 ) VIA23
      NEW M2 ( 30159 8145 ) VIA23
      NEW M2 ( 30015 8145 ) VIA23
      NEW M2 ( 30159 7911 ) VIA23
      NEW M2 ( 30159 7875 ) VIA23
      NEW M2 ( 30159 7749 ) VIA23
      NEW M1 ( 30051 9531 ) VIA12
      NEW M1 ( 30213 9297 ) VIA12
      NEW M1 ( 30267 9261 ) VIA12
      NEW M1 ( 30159 9261 ) VIA12
      NEW M1 ( 30051 9225 ) VIA12
      NEW M1 ( 30267 9063 ) VIA12
      NEW M1 ( 30483 9027 ) VIA12
      NEW M1 ( 30375 9027 ) VIA12
      NEW M1 ( 30213 8991 ) VIA12
      NEW M1 ( 30051 8685 ) VIA12
      NEW M1 ( 30051 8415 ) VIA12
      NEW M1 ( 30159 8181 ) VIA12
      NEW M1 ( 30051 8145 ) VIA12
      NEW M1 ( 30267 7911 ) VIA12
      NEW M1 ( 30051 7875 ) VIA12
      NEW M1 ( 30159 7749 ) VIA12 ;
    - spare_1_mux_Y ( spare_1_mux Y ) + USE SIGNAL
      + ROUTED M1 ( 30483 9225 ) VIA12 ( 30519 * ) ;
    - spare_1_nand2_Y ( spare_1_nand2 Y ) + USE SIGNAL
      + ROUTED M1 ( 30321 7875 ) VIA12 ( 30357 * ) ;
    - spare_1_nor2_Y ( spare_1_nor2 Y ) + USE SIGNAL
      + ROUTED M1 ( 30321 8145 ) VIA12 ( 30357 * ) ;
    - spare_2_aoi22_Y ( spare_2_aoi22 Y ) + USE SIGNAL
      + ROUTED M1 ( 50517 8991 ) VIA12 ( 50553 * ) ;
    - spare_2_buf_Y ( spare_2_buf Y ) + USE SIGNAL
      + ROUTED M1 ( 50247 9495 ) VIA12 ( 50283 * ) ;
    - spare_2_inv0_Y ( spare_2_inv0 Y ) + USE SIGNAL
      + ROUTED M1 ( 50139 8415 ) VIA12 ( 50175 * ) ;
    - spare_2_inv1_Y ( spare_2_inv1 Y ) + USE SIGNAL
      + ROUTED M1 ( 50139 8685 ) VIA12 ( 50175 * ) ;
    - spare_2_low ( spare_2_tie L ) ( spare_2_nand2 A ) ( spare_2_nand2 B ) ( spare_2_nor2 A ) ( spare_2_nor2 B ) ( spare_2_inv0 A ) ( spare_2_inv1 A )
      ( spare_2_aoi22 A1 ) ( spare_2_aoi22 A2 ) ( spare_2_aoi22 B1 ) ( spare_2_aoi22 B2 ) ( spare_2_mux A1 ) ( spare_2_mux A2 ) ( spare_2_mux B1 ) ( spare_2_mux B2 )
      ( spare_2_buf A ) ( spare_2_flop D ) + USE SIGNAL
      + ROUTED M2 ( 50463 9027 ) RECT ( 5 -9 41 9 ) 
      NEW M2 ( 50247 7911 ) RECT ( 5 -9 41 9 ) 
      NEW M3 ( 50049 9531 ) ( * 9837 )
      NEW M3 ( 50049 9297 ) ( * 9531 )
      NEW M3 ( 50049 9261 ) ( * 9297 )
      NEW M3 ( 50049 9225 ) ( * 9261 )
      NEW M3 ( 50049 9063 ) ( * 9225 )
      NEW M3 ( 50049 9027 ) ( * 9063 )
      NEW M3 ( 50049 8991 ) ( * 9027 )
      NEW M3 ( 50049 8685 ) ( * 8991 )
      NEW M3 ( 50049 8415 ) ( * 8685 )
      NEW M3 ( 50049 8181 ) ( * 8415 )
      NEW M3 ( 50049 8145 ) ( * 8181 )
      NEW M3 ( 50049 7911 ) ( * 8145 )
      NEW M3 ( 50049 7875 ) ( * 7911 )
      NEW M3 ( 50049 7749 ) ( * 7875 )
      NEW M2 ( 50049 9837 ) ( 50301 * )
      NEW M2 ( 50031 9531 ) ( 50049 * )
      NEW M2 ( 50049 9297 ) ( 50193 * )
      NEW M2 ( 50139 9261 ) ( 50247 * )
      NEW M2 ( 50049 9261 ) ( 50139 * )
      NEW M2 ( 50031 9225 ) ( 50049 * )
      NEW M2 ( 50049 9063 ) ( 50247 * )
      NEW M2 ( 50355 9027 ) ( 50463 * )
      NEW M2 ( 50049 9027 ) ( 50355 * )
      NEW M2 ( 50049 8991 ) ( 50193 * )
      NEW M2 ( 50031 8685 ) ( 50049 * )
      NEW M2 ( 50031 8415 ) ( 50049 * )
      NEW M2 ( 50049 8181 ) ( 50139 * )
      NEW M2 ( 50031 8145 ) ( 50049 * )
      NEW M2 ( 50049 7911 ) ( 50247 * )
      NEW M2 ( 50031 7875 ) ( 50049 * )
      NEW M2 ( 50049 7749 ) ( 50139 * )
      NEW M2 ( 50049 9837 ) VIA23
      NEW M2 ( 50049 9531 ) VIA23
      NEW M2 ( 50049 9297 ) VIA23
      NEW M2 ( 50049 9261 ) VIA23
      NEW M2 ( 50049 9225 ) VIA23
      NEW M2 ( 50049 9063 ) VIA23
      NEW M2 ( 50049 9027 ) VIA23
      NEW M2 ( 50049 8991 ) VIA23
      NEW M2 ( 50049 8685 ) VIA23
      NEW M2 ( 50049 8415 ) VIA23
      NEW M2 ( 50049 8181 ) VIA23
      NEW M2 ( 50049 8145 ) VIA23
      NEW M2 ( 50049 7911 ) VIA23
      NEW M2 ( 50049 7875 ) VIA23
      NEW M2 ( 50049 7749 ) VIA23
      NEW M1 ( 50031 9531 ) VIA12
      NEW M1 ( 50193 9297 ) VIA12
      NEW M1 ( 50247 9261 ) VIA12
      NEW M1 ( 50139 9261 ) VIA12
      NEW M1 ( 50031 9225 ) VIA12
      NEW M1 ( 50247 9063 ) VIA12
      NEW M1 ( 50463 9027 ) VIA12
      NEW M1 ( 50355 9027 ) VIA12
      NEW M1 ( 50193 8991 ) VIA12
      NEW M1 ( 50031 8685 ) VIA12
      NEW M1 ( 50031 8415 ) VIA12
      NEW M1 ( 50139 8181 ) VIA12
      NEW M1 ( 50031 8145 ) VIA12
      NEW M1 ( 50247 7911 ) VIA12
      NEW M1 ( 50031 7875 ) VIA12
      NEW M1 ( 50139 7749 ) VIA12 ;
    - spare_2_mux_Y ( spare_2_mux Y ) + USE SIGNAL
      + ROUTED M1 ( 50463 9225 ) VIA12 ( 50499 * ) ;
    - spare_2_nand2_Y ( spare_2_nand2 Y ) + USE SIGNAL
      + ROUTED M1 ( 50301 7875 ) VIA12 ( 50337 * ) ;
    - spare_2_nor2_Y ( spare_2_nor2 Y ) + USE SIGNAL
      + ROUTED M1 ( 50301 8145 ) VIA12 ( 50337 * ) ;
END NETS
END DESIGN
