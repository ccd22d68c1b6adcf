VERSION 5.8 ;
DESIGN case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 2 ;
    - _0012_ BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - _0013_ NAND2x1_ASAP7_75t_R + PLACED ( 0 270 ) N ;
END COMPONENTS
END DESIGN
