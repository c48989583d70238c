# Waterton-DTM build and check targets
SIGNOFF ?= signoff
CONFIG := signoff/waterton_dtm.toml
BUILD := build
JOBS ?= 8

.PHONY: all lint bench mutants coverage model cases ci signoff signoff-full

all: bench

# RTL lint, with the file list of design.json
lint:
	python3 scripts/design_files.py --check
	python3 scripts/kit_cells.py $(BUILD)/lint/kit_cells.v
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-PINCONNECTEMPTY \
	  --top-module waterton_dtm $$(python3 scripts/design_files.py) macros/*.v $(BUILD)/lint/kit_cells.v

# bench and function checks through the sign-off command, on every core
# unless SIGNOFF_CORES limits them
SIGNOFF_JOBS = $(if $(SIGNOFF_CORES),-j $(SIGNOFF_CORES))

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench $(SIGNOFF_JOBS) --out $(BUILD)/signoff/bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only mutants $(SIGNOFF_JOBS) --out $(BUILD)/signoff/mutants

coverage:
	$(SIGNOFF) run $(CONFIG) --only coverage $(SIGNOFF_JOBS) --out $(BUILD)/signoff/coverage

# reference model and the directed cases it generates
model:
	python3 -m pytest -q model

cases:
	python3 model/dtm_cases.py

# The test command of CI: the flow runs on its FLOW_CORES beside the other
# steps, which share the remaining cores. One summary line ends it.
CI_CORES = $(shell cores=$$(( $$(nproc) - $(FLOW_CORES) )); echo $$(( cores > 0 ? cores : 1 )))

ci:
	SIGNOFF_CORES=$(CI_CORES) scripts/ci.sh lint model bench bench-depths bench-seeds bench-order mutants coverage four-state four-state-bad -- flow-ci

# From a clean checkout to GDS, then the sign-off command beside every own
# script. It takes hours and runs outside CI.
signoff:
	STEP_LOGS=$(BUILD)/signoff_steps STEP_LABEL=signoff scripts/ci.sh flow-final
	STEP_LOGS=$(BUILD)/signoff_steps STEP_LABEL=signoff scripts/ci.sh signoff-full -- \
	  check-final four-state four-state-bad scan-shift scan-shift-bad \
	  clock-skew clock-skew-bad views views-check views-check-bad

# The whole run writes its figures to runs/signoff.csv.
signoff-full:
	$(SIGNOFF) run $(CONFIG) --record --out $(BUILD)/signoff/full

include flow/flow.mk
include scripts/bench_depths.mk
include scripts/bench_order.mk
include scripts/bench_seeds.mk
include scripts/four_state.mk
include scripts/scan_shift.mk
include scripts/views.mk
include scripts/clock_skew.mk
