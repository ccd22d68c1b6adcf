# fails: macro orientation
# u_tile_0 turned R180, which its rule {R0 MX} does not allow
/^ *- u_tile_0 sad_tile /s/ N ;$/ S ;/
