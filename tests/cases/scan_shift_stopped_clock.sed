# The first scan flop in the netlist is clocked from clk_800, which is held low in shift mode.
0,/^ SDFH/s/^\( SDFH[^(]*(\.CLK(\)[^)]*)/\1clk_800)/
