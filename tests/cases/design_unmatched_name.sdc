# Functional constraints plus a delay on a port the block does not have, which the design checks must refuse
source constraints/func.sdc
set_input_delay 100 -clock clk_800 [get_ports frame_start]
