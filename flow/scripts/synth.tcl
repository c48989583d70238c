# Flat synthesis for the ORFS yosys step
source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Carries map to Kogge-Stone lookahead, not ripple chains. Without it the
# channel-map timer compare came out as a chain of sixteen majority gates.
set carry_map [list -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]

# coarse
synth -flatten -run :fine -noabc {*}$carry_map

# fine, without the generic abc pass
synth -top $::env(DESIGN_NAME) -run fine: -noabc {*}$carry_map
chformal -remove
delete t:\$print
renames -wire
opt -purge

# No clock gates are inferred. Behind 259 inferred gates the tree builder left
# 300 to 400 ps of skew in each domain, far over the 80 ps target, so every
# enable stays a multiplexer in front of its flop.

# flops and latches
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# logic
abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# reports and netlist
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
