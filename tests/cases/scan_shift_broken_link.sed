# The first scan input in the netlist is left open, so one chain ends early.
0,/\.SI(/s/\.SI([^)]*)/.SI()/
