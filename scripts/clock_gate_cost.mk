# Cells and workload power with and without inferred clock gates, run as
# make -j2 -f scripts/clock_gate_cost.mk clock-gate-cost

CLOCK_GATE_BUILD := build/clock_gate_cost
CLOCK_GATE_VARIANTS := ungated gated
FLOW_CONFIG := $(CURDIR)/flow/config.mk
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# The gated variant is the flow's synthesis script with the clockgate step that
# commit 45e291e removed, with that commit's gate cell and flop count. Its
# dont-use list lets the gate cell through.
CLOCK_GATE_CELL := ICGx1_ASAP7_75t_R
CLOCK_GATE_MIN_FLOPS := 8
CLOCK_GATE_STEP := clockgate -pos $$::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE -min_net_size $$::env(CLOCK_GATE_MIN_FLOPS)
ungated_SYNTH := SYNTH_SCRIPT=$(CURDIR)/flow/scripts/synth.tcl DONT_USE_CELLS='$(FLOW_DONT_USE)'
gated_SYNTH := SYNTH_SCRIPT=$(CURDIR)/$(CLOCK_GATE_BUILD)/gated/synth.tcl \
  DONT_USE_CELLS='$(filter-out ICG*,$(FLOW_DONT_USE))' \
  CLOCK_GATE_CELL=$(CLOCK_GATE_CELL) CLOCK_GATE_MIN_FLOPS=$(CLOCK_GATE_MIN_FLOPS)

.PHONY: clock-gate-cost clock-gate-synth clock-gate-activity clock-gate-compare clock-gate-clean
.SECONDARY:

clock-gate-synth: $(foreach variant,$(CLOCK_GATE_VARIANTS),$(CLOCK_GATE_BUILD)/$(variant)/netlist.v)

clock-gate-activity: $(foreach variant,$(CLOCK_GATE_VARIANTS),$(CLOCK_GATE_BUILD)/$(variant)/activity.txt)

# gated synthesis script
$(CLOCK_GATE_BUILD)/gated/synth.tcl: flow/scripts/synth.tcl
	mkdir -p $(@D)
	sed '/^# No clock gates are inferred/,/^$$/c $(CLOCK_GATE_STEP)\n' $< >$@
	test $$(grep -c '^clockgate ' $@) -eq 1

# synthesis, one core each, its two steps in order
$(CLOCK_GATE_BUILD)/%/netlist.v: flow/config.mk flow/scripts/synth.tcl $(CLOCK_GATE_BUILD)/gated/synth.tcl design.json $(wildcard rtl/*.sv)
	rm -rf $(CLOCK_GATE_BUILD)/$*/flow
	mkdir -p $(@D)
	$(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) \
	  WORK_HOME=$(CURDIR)/$(CLOCK_GATE_BUILD)/$*/flow NUM_CORES=1 $($*_SYNTH) \
	  do-yosys-canonicalize do-yosys >$(CLOCK_GATE_BUILD)/$*/synth.log 2>&1 || { tail -20 $(CLOCK_GATE_BUILD)/$*/synth.log; exit 1; }
	cp $(CLOCK_GATE_BUILD)/$*/flow/results/asap7/waterton_dtm/base/1_2_yosys.v $@

# cell models for the bench
$(CLOCK_GATE_BUILD)/%/cells.v: $(CLOCK_GATE_BUILD)/%/netlist.v scripts/clock_gate_cost.py scripts/scan_shift.py
	python3 scripts/clock_gate_cost.py models $< $@ --macros $(wildcard macros/*.v)

# The netlist takes the RTL's place under the bench. Yosys names its internal
# nets with a leading underscore, which Verilator leaves out of the trace
# unless asked. Split functions at -O0 take the build from 26 minutes (-O1)
# to about 7, and the run then takes under a minute.
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
$(CLOCK_GATE_BUILD)/%/obj/bench: $(CLOCK_GATE_BUILD)/%/cells.v $(BENCH_FILES) $(wildcard macros/*.v)
	rm -rf $(@D)
	verilator --binary --timing --timescale 1ns/1ps --trace-saif --trace-underscore \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT --x-initial unique --x-assign unique \
	  --output-split-cfuncs 1000 -CFLAGS -O0 -j 1 --build-jobs 1 \
	  --top-module waterton_dtm_tb --Mdir $(@D) -o bench -Itb \
	  $(BENCH_FILES) $(wildcard macros/*.v) $(CLOCK_GATE_BUILD)/$*/netlist.v $< >$(CLOCK_GATE_BUILD)/$*/bench_build.log 2>&1 \
	  || { tail -20 $(CLOCK_GATE_BUILD)/$*/bench_build.log; exit 1; }

# the workload test of the sign-off activity run: seed 1, clk_800 at 1.25 ns
$(CLOCK_GATE_BUILD)/%/workload.saif: $(CLOCK_GATE_BUILD)/%/obj/bench
	$< +verilator+seed+1 +test=workload +seed=1 +period_ns=1.25 +saif=$@.part >$(CLOCK_GATE_BUILD)/$*/workload.log 2>&1 \
	  || { tail -20 $(CLOCK_GATE_BUILD)/$*/workload.log; exit 1; }
	grep -q '^BENCH PASS$$' $(CLOCK_GATE_BUILD)/$*/workload.log
	mv $@.part $@

$(CLOCK_GATE_BUILD)/%/activity.txt: $(CLOCK_GATE_BUILD)/%/workload.saif scripts/clock_gate_cost.py
	python3 scripts/clock_gate_cost.py activity $< $@

# power at TT from each netlist's own workload activity
$(CLOCK_GATE_BUILD)/%/power.log: $(CLOCK_GATE_BUILD)/%/activity.txt scripts/clock_gate_power.tcl constraints/func.sdc constraints/environment.sdc
	NETLIST=$(CLOCK_GATE_BUILD)/$*/netlist.v ACTIVITY=$< REPORT_DIR=$(CLOCK_GATE_BUILD)/$* \
	  sta -no_init -no_splash -exit scripts/clock_gate_power.tcl >$@.part 2>&1 || { tail -20 $@.part; exit 1; }
	grep -q '^FIGURE clock_network_mw ' $@.part
	mv $@.part $@

clock-gate-cost: $(foreach variant,$(CLOCK_GATE_VARIANTS),$(CLOCK_GATE_BUILD)/$(variant)/power.log)
	python3 scripts/clock_gate_cost.py table $(CLOCK_GATE_BUILD) $(CLOCK_GATE_VARIANTS) | tee $(CLOCK_GATE_BUILD)/table.txt

# Our activity against that of a sign-off run, on the pins of the same name
CLOCK_GATE_SIGNOFF_ACTIVITY ?= build/signoff/waterton_dtm/activity/activity.tcl
clock-gate-compare: clock-gate-activity
	python3 scripts/clock_gate_cost.py compare $(CLOCK_GATE_SIGNOFF_ACTIVITY) \
	  $(foreach variant,$(CLOCK_GATE_VARIANTS),$(CLOCK_GATE_BUILD)/$(variant))

clock-gate-clean:
	rm -rf $(CLOCK_GATE_BUILD)
