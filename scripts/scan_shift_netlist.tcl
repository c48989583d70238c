# Netlist of a database copy for the scan shift check
read_db $::env(SCAN_SHIFT_ODB)
write_verilog $::env(SCAN_SHIFT_NETLIST)
