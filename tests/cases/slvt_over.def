VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_over ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 5 ;
    - cell0 INVx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - cell1 INVx1_ASAP7_75t_SL + PLACED ( 1000 0 ) N ;
    - cell2 NAND2xp5_ASAP7_75t_R + PLACED ( 2000 0 ) N ;
    - cell3 BUFx2_ASAP7_75t_L + PLACED ( 3000 0 ) N ;
    - fill0 FILLER_ASAP7_75t_R + PLACED ( 4000 0 ) N ;
END COMPONENTS
END DESIGN
