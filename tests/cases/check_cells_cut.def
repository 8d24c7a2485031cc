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
END COMPONENTS
NETS 0 ;
END NETS
END DESIGN
