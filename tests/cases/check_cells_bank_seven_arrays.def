VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sf_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 171920 106160 ) ;
COMPONENTS 16 ;
    - u_way0.u_array fakeram_256x128 + FIXED ( 1080 20000 ) N ;
    - u_way1.u_array fakeram_256x128 + FIXED ( 18080 20000 ) N ;
    - u_way2.u_array fakeram_256x128 + FIXED ( 35080 20000 ) N ;
    - u_way3.u_array fakeram_256x128 + FIXED ( 52080 20000 ) N ;
    - u_way4.u_array fakeram_256x128 + FIXED ( 69080 20000 ) N ;
    - u_way5.u_array fakeram_256x128 + FIXED ( 86080 20000 ) N ;
    - u_way6.u_array fakeram_256x128 + FIXED ( 103080 20000 ) N ;
    - u_tag0 NAND2x1_ASAP7_75t_L + PLACED ( 2000 1080 ) N ;
    - u_tag1 XOR2xp5_ASAP7_75t_SL + PLACED ( 2540 1080 ) N ;
    - u_state_reg SDFHx1_ASAP7_75t_L + PLACED ( 3080 1080 ) N ;
    - u_gate.u_icg ICGx1_ASAP7_75t_L + PLACED ( 3620 1080 ) N ;
    - spare_0_tie TIELOx1_ASAP7_75t_L + PLACED ( 4160 1080 ) N ;
    - spare_0_nand2 NAND2x1_ASAP7_75t_L + PLACED ( 4700 1080 ) N ;
    - placeopt_1 BUFx4_ASAP7_75t_L + PLACED ( 5240 1080 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + PLACED ( 5780 1080 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_L + PLACED ( 6320 1080 ) N ;
END COMPONENTS
NETS 0 ;
END NETS
END DESIGN
