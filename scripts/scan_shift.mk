# Scan shift simulation of a gate-level netlist in Icarus

SCAN_SHIFT_BUILD := build/scan_shift
SCAN_SHIFT_RESULTS := build/flow/results/asap7/waterton_dtm/base
NETLIST ?= $(SCAN_SHIFT_RESULTS)/6_final.v

.PHONY: scan-shift scan-shift-bad scan-shift-broken-link scan-shift-stopped-clock

scan-shift: $(NETLIST)
	python3 scripts/scan_shift.py --netlist $(NETLIST) --build $(SCAN_SHIFT_BUILD)/run

# Netlist of an earlier stage, written from a copy of its database, for
# example make scan-shift NETLIST=build/scan_shift/3_place.v
$(SCAN_SHIFT_BUILD)/%.v: $(SCAN_SHIFT_RESULTS)/%.odb
	mkdir -p $(SCAN_SHIFT_BUILD)
	cp $< $(SCAN_SHIFT_BUILD)/$*.odb
	SCAN_SHIFT_ODB=$(SCAN_SHIFT_BUILD)/$*.odb SCAN_SHIFT_NETLIST=$@ \
	  openroad -no_init -threads 4 -exit scripts/scan_shift_netlist.tcl

# Each bad copy must fail in exactly one chain while the other 15 pass.
# Run with -j2 to take both simulations at once.
scan-shift-bad: scan-shift-broken-link scan-shift-stopped-clock
	@echo "scan-shift-bad: both bad netlists failed, as expected"

# An open scan input ends its chain in the trace.
scan-shift-broken-link: $(NETLIST)
	mkdir -p $(SCAN_SHIFT_BUILD)/bad/broken_link
	sed -f tests/cases/scan_shift_broken_link.sed $(NETLIST) >$(SCAN_SHIFT_BUILD)/bad/broken_link.v
	! cmp -s $(NETLIST) $(SCAN_SHIFT_BUILD)/bad/broken_link.v
	python3 scripts/scan_shift.py --netlist $(SCAN_SHIFT_BUILD)/bad/broken_link.v \
	  --build $(SCAN_SHIFT_BUILD)/bad/broken_link >$(SCAN_SHIFT_BUILD)/bad/broken_link.log 2>&1; \
	  status=$$?; cat $(SCAN_SHIFT_BUILD)/bad/broken_link.log; test $$status -eq 1
	test $$(grep -c '^chain .*reaches 0 scan inputs or outputs.*: FAIL$$' $(SCAN_SHIFT_BUILD)/bad/broken_link.log) -eq 1
	test $$(grep -c '^chain .*: PASS$$' $(SCAN_SHIFT_BUILD)/bad/broken_link.log) -eq 15

# A flop that never clocks stays unknown in the simulation, though its chain traces.
scan-shift-stopped-clock: $(NETLIST)
	mkdir -p $(SCAN_SHIFT_BUILD)/bad/stopped_clock
	sed -f tests/cases/scan_shift_stopped_clock.sed $(NETLIST) >$(SCAN_SHIFT_BUILD)/bad/stopped_clock.v
	! cmp -s $(NETLIST) $(SCAN_SHIFT_BUILD)/bad/stopped_clock.v
	python3 scripts/scan_shift.py --netlist $(SCAN_SHIFT_BUILD)/bad/stopped_clock.v \
	  --build $(SCAN_SHIFT_BUILD)/bad/stopped_clock >$(SCAN_SHIFT_BUILD)/bad/stopped_clock.log 2>&1; \
	  status=$$?; cat $(SCAN_SHIFT_BUILD)/bad/stopped_clock.log; test $$status -eq 1
	test $$(grep -c '^chain .*flops, .* [1-9][0-9]* unknown: FAIL$$' $(SCAN_SHIFT_BUILD)/bad/stopped_clock.log) -eq 1
	test $$(grep -c '^chain .*: PASS$$' $(SCAN_SHIFT_BUILD)/bad/stopped_clock.log) -eq 15
