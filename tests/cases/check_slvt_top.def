VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sf_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 6 ;
    - u_bank0 sf_bank + PLACED ( 1080 1080 ) N ;
    - u_bank1 sf_bank + PLACED ( 20000 1080 ) N ;
    - u_top0 INVx1_ASAP7_75t_L + PLACED ( 2000 19000 ) N ;
    - u_top1 INVx1_ASAP7_75t_L + PLACED ( 2600 19000 ) N ;
    - u_top2 INVx1_ASAP7_75t_L + PLACED ( 3200 19000 ) N ;
    - u_top3 INVx1_ASAP7_75t_L + PLACED ( 3800 19000 ) N ;
END COMPONENTS
NETS 0 ;
END NETS
END DESIGN
