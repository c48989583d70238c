# Clock arrival and skew per domain and per crossing flop pair

CLOCK_SKEW_BUILD := build/clock_skew
CLOCK_SKEW_BAD := $(CLOCK_SKEW_BUILD)/bad
CLOCK_SKEW_CORNER ?= SS
CLOCK_SKEW_SPEF ?=
CLOCK_SKEW_OPENROAD := openroad -no_init -no_splash -exit -threads 4
DATABASE ?= build/flow/results/asap7/waterton_dtm/base/6_final.odb

.PHONY: clock-skew clock-skew-bad

clock-skew:
	DATABASE=$(DATABASE) SPEF=$(CLOCK_SKEW_SPEF) CORNER=$(CLOCK_SKEW_CORNER) REPORT_DIR=$(CLOCK_SKEW_BUILD)/$(CLOCK_SKEW_CORNER) \
	  $(CLOCK_SKEW_OPENROAD) scripts/clock_skew.tcl

# The copy has six buffers ahead of one clk_200 register that captures a
# clk_800 pointer, so both its domain and its crossing must be reported. A
# SPEF with no nets in it must stop the check, since the routed clock nets
# then have no wires in the timer.
clock-skew-bad:
	mkdir -p $(CLOCK_SKEW_BAD)
	DATABASE=$(DATABASE) OUTPUT=$(CLOCK_SKEW_BAD)/late_flop.odb \
	  $(CLOCK_SKEW_OPENROAD) tests/cases/clock_skew_late_flop.tcl >$(CLOCK_SKEW_BAD)/case.log 2>&1 || { cat $(CLOCK_SKEW_BAD)/case.log; exit 1; }
	DATABASE=$(CLOCK_SKEW_BAD)/late_flop.odb REPORT_DIR=$(CLOCK_SKEW_BAD) \
	  $(CLOCK_SKEW_OPENROAD) scripts/clock_skew.tcl >$(CLOCK_SKEW_BAD)/check.log 2>&1; \
	  status=$$?; cat $(CLOCK_SKEW_BAD)/check.log; test $$status -eq 1
	grep -q '^FAIL clk_200 skew' $(CLOCK_SKEW_BAD)/check.log
	grep -q '^FAIL [0-9]* crossing pairs over' $(CLOCK_SKEW_BAD)/check.log
	grep -q 'u_blink_fifo.wr_ptr_seen\[0\]' $(CLOCK_SKEW_BAD)/clock_skew.rpt
	@echo "clock-skew-bad: the delayed capture register fails its domain and crossing, as expected"
	DATABASE=$(DATABASE) SPEF=tests/cases/clock_skew_bare.spef REPORT_DIR=$(CLOCK_SKEW_BAD)/bare \
	  $(CLOCK_SKEW_OPENROAD) scripts/clock_skew.tcl >$(CLOCK_SKEW_BAD)/bare.log 2>&1; \
	  status=$$?; tail -3 $(CLOCK_SKEW_BAD)/bare.log; test $$status -eq 1
	grep -q 'routed clock nets without wire parasitics' $(CLOCK_SKEW_BAD)/bare.log
	@echo "clock-skew-bad: a SPEF without the clock nets fails, as expected"
