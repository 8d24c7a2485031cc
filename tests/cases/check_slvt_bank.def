VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sf_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 16 ;
    - u_logic0 NAND2x1_ASAP7_75t_SL + PLACED ( 2000 1080 ) N ;
    - u_logic1 NAND2x1_ASAP7_75t_SL + PLACED ( 2600 1080 ) N ;
    - u_logic2 NAND2x1_ASAP7_75t_SL + PLACED ( 3200 1080 ) N ;
    - u_logic3 NAND2x1_ASAP7_75t_SL + PLACED ( 3800 1080 ) N ;
    - u_logic4 NAND2x1_ASAP7_75t_L + PLACED ( 4400 1080 ) N ;
    - u_logic5 NAND2x1_ASAP7_75t_L + PLACED ( 5000 1080 ) N ;
    - u_logic6 NAND2x1_ASAP7_75t_L + PLACED ( 5600 1080 ) N ;
    - u_logic7 NAND2x1_ASAP7_75t_L + PLACED ( 6200 1080 ) N ;
    - u_logic8 NAND2x1_ASAP7_75t_L + PLACED ( 6800 1080 ) N ;
    - u_logic9 NAND2x1_ASAP7_75t_L + PLACED ( 7400 1080 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_L + PLACED ( 1080 1350 ) N ;
    - TAP_2 TAPCELL_ASAP7_75t_L + PLACED ( 1080 1620 ) N ;
    - TAP_3 TAPCELL_ASAP7_75t_L + PLACED ( 1080 1890 ) N ;
    - TAP_4 TAPCELL_ASAP7_75t_L + PLACED ( 1080 2160 ) N ;
    - TAP_5 TAPCELL_ASAP7_75t_L + PLACED ( 1080 2430 ) N ;
END COMPONENTS
NETS 0 ;
END NETS
END DESIGN
