VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sf_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 504900 252450 ) ;
COMPONENTS 13 ;
    - u_bank0 sf_bank + FIXED ( 1080 1080 ) N ;
    - u_bank1 sf_bank + FIXED ( 201080 1080 ) N ;
    - u_bank2 sf_bank + FIXED ( 1080 121080 ) N ;
    - u_bank3 sf_bank + FIXED ( 201080 121080 ) N ;
    - u_victims.u_store0 fakeregfile_128x64 + FIXED ( 420000 20000 ) N ;
    - u_victims.u_store1 fakeregfile_128x64 + FIXED ( 420000 80000 ) N ;
    - u_table0 AND2x2_ASAP7_75t_L + PLACED ( 2000 250000 ) N ;
    - u_table1 SDFHx1_ASAP7_75t_L + PLACED ( 2540 250000 ) N ;
    - u_ring0 INVx1_ASAP7_75t_L + PLACED ( 3080 250000 ) N ;
    - clkbuf_1_0__f_clk_core BUFx12f_ASAP7_75t_L + PLACED ( 3620 250000 ) N ;
    - rebuffer3 BUFx2_ASAP7_75t_L + PLACED ( 4160 250000 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + PLACED ( 4700 250000 ) N ;
    - FILLER_1_0 FILLER_ASAP7_75t_L + PLACED ( 5240 250000 ) N ;
END COMPONENTS
NETS 0 ;
END NETS
END DESIGN
