# Ahead of placement repair: scan_en and scan_mode are free here

# The SDC holds both at 0 by case analysis, and repair_design leaves a constant
# net alone, so scan_en reached 19,604 pins through one wire. Releasing them for
# this step lets repair_design build their buffer trees.
unset_case_analysis [get_ports {scan_en scan_mode}]
