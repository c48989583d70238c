# Flow settings with a square core, which the floorplan check must refuse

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
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_R
export CLOCK_GATE_MIN_FLOPS = 8

# floorplan
export CORE_TARGET_UTILIZATION = 53
export CORE_WIDTH_TO_HEIGHT = 1.0
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/core_area.tcl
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
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl
export SCAN_CHAINS = 16
export POST_RESIZE_TCL = $(FLOW_DIR)/scripts/supplies.tcl
export SKIP_REPORT_METRICS = 0
