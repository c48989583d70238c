# Ahead of port buffering and of placement repair: scan_en and scan_mode are free here

# The SDC holds both at 0 by case analysis. buffer_ports passes over an input
# under case analysis, so in run 021 scan_en met the SE pins of two reset
# synchronizer flops with no buffer between (sign-off's port_buffers), and
# repair_design leaves a constant net alone, so scan_en reached 19,604 pins
# through one wire in run 011. Releasing them ahead of global placement, where
# the ports are buffered, and again ahead of placement repair, where the
# session reads the SDC anew, gives each its port buffer and its buffer tree.
unset_case_analysis [get_ports {scan_en scan_mode}]
