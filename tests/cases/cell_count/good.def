VERSION 5.8 ;
DESIGN case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 9 ;
    - _0012_ BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_core.count\[3\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 0 270 ) N ;
    - u_core.u_gate.u_icg ICGx1_ASAP7_75t_R + PLACED ( 0 540 ) N ;
    - clkbuf_leaf_3_clk BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 0 810 ) N ;
    - hold42 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 0 1080 ) N ;
    - rebuffer7 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 0 1350 ) N ;
    - input3 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 0 1620 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 1890 ) N ;
    - u_block block_a + FIXED ( 5000 5000 ) N ;
END COMPONENTS
END DESIGN
