# fails: pin sides
# clk moved from the west edge to the south edge
/^ *- clk + NET clk /,/;$/s/+ FIXED ( [0-9]* [0-9]* ) N ;$/+ FIXED ( 30000 12 ) N ;/
