# ORFS settings for waterton_dtm on asap7, by stage

# design
FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
export PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
export DESIGN_NAME = waterton_dtm
export DESIGN_NICKNAME = waterton_dtm
export PLATFORM = asap7
export WORK_HOME ?= $(PROJECT_DIR)/build/flow

export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(shell python3 $(PROJECT_DIR)/scripts/design_files.py))
export VERILOG_TOP_PARAMS = SKID_DEPTH 2
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc

# SRAM macros
MACRO_NAMES = fakeram_256x128 fakeram7_256x32 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(MACRO_NAMES),$(LIB_DIR)/$(name).lib)
export GDS_ALLOW_EMPTY = fake.*

# Every stage times the slow corner. The platform's default is the fast one.
export CORNER = WC

# LVT flops and clock buffers, with RVT and SLVT logic
export ASAP7_USE_VT = LVT RVT SLVT

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(FLOW_DIR)/scripts/synth.tcl
export SYNTH_HIERARCHICAL = 0
export ABC_CLOCK_PERIOD_IN_PS = 1250
export ADDER_MAP_FILE =

# floorplan
export CORE_TARGET_UTILIZATION = 53
export CORE_WIDTH_TO_HEIGHT = 1.3
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/core_area.tcl
# the specification's bound on the die, in um2
export DIE_AREA_LIMIT = 64000
export FOOTPRINT_TCL = $(FLOW_DIR)/scripts/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_DIR)/scripts/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/scan_enable.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scripts/clock_root.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl
export SCAN_CHAINS = 16
export PRE_RESIZE_TCL = $(FLOW_DIR)/scripts/scan_enable.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/scripts/supplies.tcl
# The stock metrics reports are skipped, because report_checks -from an input
# can hang where a mux selects the clock ahead of a port's reference pin. The
# flow-paths target writes the timing reports instead.
export SKIP_REPORT_METRICS = 1

# Every stage times the slow corner alone. With the fast corner loaded too, the
# first full timing took 53 s against 17 s, and setup repair after the tree did
# not finish 22 endpoints in three minutes against 21 s (run 014). Hold is
# repaired at SS with a margin, because the block's hold misses come from clock
# skew, which is largest at SS (run 013: func hold -306 ps at SS, -202 at FF).
# The macros have a typical view only, which the SDC derates by 10%.
export CORNERS = slow
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# for the FF timing view only
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export HOLD_SLACK_MARGIN = 20
export SETUP_SLACK_MARGIN = 0
# Hold at FF is repaired after global routing in a session of its own with
# the FF libraries alone (flow/scripts/hold_fast.tcl). Timed so, run 018's
# global-route database had hold -44.9 ps at FF with 1,419 endpoints missing,
# after repair to +20.0 ps at SS. With both corners loaded, the divided clocks
# take their SS latency up to the divider at FF as well, and repair after
# global routing found 14,811 endpoints under its margin against 656 with SS
# alone (run 019's first and third starts).
export HOLD_FAST_MARGIN = 10
# After detailed routing the parasitics are extracted. Run 021's ECO routed
# every net again, clock nets too, after its repairs: its FF session left
# hold at +5.0 ps, and sign-off read -13.8 ps at FF on 19 scan inputs after
# that routing, 18.8 ps moved. With a margin of 20 ps, run 022's ECO found
# 14,174 endpoints under it at FF in func and put in 2,227 buffers at FF in
# shift. The ECO now routes only the changed nets, and the others keep their
# wires, so it repairs to 10 ps, the margin after global routing at FF.
export ECO_HOLD_MARGIN = 10
# The repairs see the new nets without their wires, and in run 024 one round
# left hold at -4.2 ps at FF on 3 SRAM write-data pins (repaired to +10 ps
# before its routing) and 14 slew misses at SS on nets that the router led
# around the queue macros. A second round repairs the routed result of the
# first where it still misses. In run 033 the second round still found 6
# nets over the slew limit at SS, behind repeaters that the first round's
# repair_design had put in (BUFx2) and behind a halfway buffer driven by an
# INVx1, so a third round may be needed. The last routing is timed in every
# session, and a miss there fails the stage.
export ECO_ROUNDS = 3
# Routing starts of one round: after a DRT-1231 stop the next start removes
# that pin's net's wires too, and the last removes every signal wire. Run
# 031's start with every wire removed took 82 minutes.
export ECO_ROUTE_STARTS = 4
# Nets with a pin over the SS slew limit (the Liberty's 320 ps) less this
# margin on the extracted parasitics get a buffer halfway (eco.tcl). Without
# a margin, run 026's last routing took one pin from under the limit to
# 326.5 ps; its routed block had 18 pins over 288 ps.
export ECO_SLEW_LIMIT = 320
export ECO_SLEW_MARGIN = 10
# Crossing pairs over 80 ps less this margin on the routed tree move a flop
# to a leaf net of its clock whose driver stands within the reach
# (eco_clock.tcl). Run 035's routed tree had one pair at 82.1 ps and one at
# 78.5, each with a lone launch flop on its own crossing leaf, 6.0 and 2.6 um
# from the leaf that mends it.
export ECO_PAIR_MARGIN = 5
export ECO_PAIR_REACH = 10

# Clock tree: SLVT BUFx12 estimated on the clock layers, the SRAMs kept off the
# tree and given buffers beside the register leaves after it, registers far
# from their leaf moved to a nearer one, the roots trimmed to the
# insertion targets, late branches moved up the tree (late_branches.tcl), own
# leaves for the crossing flops, then the SDC again with
# propagated clocks, then repair. Without -no_insertion_delay the tree builder
# delays the divider's branch by 340 ps to match the root mux, where the
# divider must run early. Larger clusters (30 sinks within 80 um) saved about
# 20 ps of insertion in run 014's trials, but left leaf wires of 16 ps and hold
# misses on scan paths inside a domain, so the clusters stay at the tool's
# defaults. The clock nets get their rule at global routing.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_SL -no_insertion_delay -apply_ndr none
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/scripts/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export WATERTON_SDC = $(PROJECT_DIR)/constraints/func.sdc

# routing: clock layers and rule, then repair on global-route parasitics
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/grt_pre.tcl
# Run 019's global route ended its 30 extra passes with an overflow of 2 on
# M6 in two gcells between the payload macros (x 147 to 152 um, y 35 to 54
# um), where the same netlist had routed with none before, with both corners
# loaded. With up to 50 passes it cleared after 31. An overflow of that size
# would be left to detailed routing.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 5 -verbose -allow_congestion
# Slew and capacitance are repaired with margins. Repaired on global-route
# parasitics without one, run 019's routed block read 189 pins over the 320
# ps slew limit at SS, up to 405.5 ps, and one over its capacitance limit: the
# extracted wires came out up to 27% slower than the global router's estimate.
# The post-route ECO repairs what remains.
export SLEW_MARGIN = 20
export CAP_MARGIN = 10

# Detailed routing runs to the end. With 8 threads it peaked at 43 GB of the
# machine's 47 GB in run 013, so it gets 6. The kit has no antenna rules.
export ROUTE_CORES = 6
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# final report: net names apart from instance names in the netlist
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/final_names.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/supplies.tcl
