# fails: keep-outs
# The first tap moved into the east keep-out of u_tile_0 (1.296 to 63.288 um in x, halo 1.08 um)
0,/ TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED /s/+ FIXED ( [0-9]* [0-9]* ) N ;$/+ FIXED ( 63500 200000 ) N ;/
