# ORFS flow through placement, floorplan and scan checks, early sign-off

FLOW_CONFIG := $(CURDIR)/flow/config.mk
FLOW_BUILD := build/flow
FLOW_CORES := 8
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
FLOW_RESULTS := $(FLOW_BUILD)/results/asap7/waterton_dtm/base
FLOW_REPORTS := $(FLOW_BUILD)/reports/asap7/waterton_dtm/base
FLOW_STAMPS := $(FLOW_BUILD)/stamps
FLOW_VARS := $(FLOW_BUILD)/objects/asap7/waterton_dtm/base/vars.sh
FLOW_SDC := constraints/func.sdc constraints/shift.sdc constraints/environment.sdc

# The platform sets DONT_USE_CELLS itself, so ours goes on the command line.
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) \
  NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)'
# CORNERS and the corner libraries are ours, so the ORFS variable list does not name them.
STAMP := python3 flow/scripts/stamp.py --vars $(FLOW_VARS)
CORNER_NAMES := --name CORNERS --name SLOW_LIB_FILES
# In CI the checks on a placed database run one at a time beside the early
# sign-off run, and the two share the flow's cores.
CHECK_CORES := 2
EARLY_CORES := $(shell echo $$(( $(FLOW_CORES) - $(CHECK_CORES) )))
OPENROAD_CHECK := openroad -no_init -no_splash -exit -threads $(CHECK_CORES)

.PHONY: flow-vars flow-synth flow-floorplan flow-global-place flow-place flow-cts flow-grt flow-grt-fast flow-route flow-eco flow-final
.PHONY: flow-checks check-design-cases flow-paths flow-picture check-floorplan check-final check-floorplan-cases signoff-early flow-ci flow-clean

# A stage reruns when the digest of what it reads differs from its stamp. The
# manifest beside the stamp lists what was hashed, and a rerun prints what
# differs from the last one.
# Arguments: stage, stamp options, ORFS targets, result that must exist.
define run-stage
	@mkdir -p $(FLOW_STAMPS)
	@digest=$$($(STAMP) $(2) --manifest $(FLOW_STAMPS)/$(1).inputs.new) || exit 1; \
	if [ -f $(FLOW_RESULTS)/$(4) ] && [ "$$(cat $(FLOW_STAMPS)/$(1) 2>/dev/null)" = "$$digest" ]; then \
	  echo "flow $(1): inputs unchanged"; mv $(FLOW_STAMPS)/$(1).inputs.new $(FLOW_STAMPS)/$(1).inputs; \
	else \
	  if [ -f $(FLOW_STAMPS)/$(1).inputs ]; then \
	    echo "flow $(1): inputs changed"; diff $(FLOW_STAMPS)/$(1).inputs $(FLOW_STAMPS)/$(1).inputs.new | cut -c1-200 | head -20; \
	  fi; \
	  rm -f $(FLOW_STAMPS)/$(1) && \
	  $(ORFS) $(3) && \
	  echo "$$digest" > $(FLOW_STAMPS)/$(1) && mv $(FLOW_STAMPS)/$(1).inputs.new $(FLOW_STAMPS)/$(1).inputs; \
	fi
endef

flow-vars:
	@$(ORFS) vars > /dev/null

# synthesis, ahead of the constraints: yosys takes its clock period from ABC_CLOCK_PERIOD_IN_PS
flow-synth: flow-vars
	$(call run-stage,synth,--stage synth --skip SDC_FILE --name SYNTH_SCRIPT,do-yosys-canonicalize do-yosys,1_2_yosys.v)

# netlist with constraints, floorplan, macros, taps, grid and scan flops
flow-floorplan: flow-synth
	@cp constraints/func.sdc $(FLOW_RESULTS)/1_2_yosys.sdc
	$(call run-stage,floorplan,--stage floorplan $(CORNER_NAMES) --name SDC_FILE --name CORE_TARGET_UTILIZATION --name CORE_WIDTH_TO_HEIGHT --name DIE_AREA_LIMIT $(addprefix --file ,$(FLOW_SDC) flow/scripts/core_area.tcl flow/scripts/scan_common.tcl $(FLOW_STAMPS)/synth),do-1_synth do-floorplan,2_floorplan.odb)

# timing-driven global placement and scan stitching
flow-global-place: flow-floorplan
	$(call run-stage,global-place,--stage place --name SCAN_CHAINS $(CORNER_NAMES) --file flow/scripts/scan_common.tcl --file flow/scripts/scan_stitch.tcl --file flow/scripts/clock_root.tcl --file $(FLOW_STAMPS)/floorplan,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp,3_3_place_gp.odb)

# repair and detailed placement
flow-place: flow-global-place
	$(call run-stage,place,--stage place --file $(FLOW_STAMPS)/global-place $(CORNER_NAMES),do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc,3_place.odb)

# clock trees, the SRAM clock pins on their leaves, repair with propagated clocks
flow-cts: flow-place
	$(call run-stage,cts,--stage cts $(CORNER_NAMES) --name WATERTON_SDC --file flow/scripts/crossing_leaves.tcl --file flow/scripts/late_branches.tcl --file scripts/clock_skew.tcl $(addprefix --file ,$(FLOW_SDC)) --file $(FLOW_STAMPS)/place,do-4_1_cts do-4_cts,4_cts.odb)

# global routing with repair on its parasitics
flow-grt: flow-cts
	$(call run-stage,grt,--stage grt $(CORNER_NAMES) --file $(FLOW_STAMPS)/cts,do-5_1_grt,5_1_grt.odb)

# Hold at FF on the global-route database, in a session with the FF libraries
# alone. It reads the global router's database, kept as 5_1_grt_slow.odb for
# each new global route, and writes 5_1_grt.odb.
HOLD_FAST_LOG := $(FLOW_BUILD)/logs/asap7/waterton_dtm/base/5_1_hold_fast.log
flow-grt-fast: flow-grt
	@if [ ! -f $(FLOW_RESULTS)/5_1_grt_slow.odb ] || ! cmp -s $(FLOW_STAMPS)/grt $(FLOW_STAMPS)/grt.kept; then \
	  cp $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_RESULTS)/5_1_grt_slow.odb && cp $(FLOW_STAMPS)/grt $(FLOW_STAMPS)/grt.kept; \
	fi
	@digest=$$($(STAMP) --name FAST_LIB_FILES --name WATERTON_SDC --name HOLD_FAST_MARGIN --name DONT_USE_CELLS \
	  --file flow/scripts/hold_fast.tcl --file flow/scripts/hold_last.tcl $(addprefix --file ,$(FLOW_SDC)) --file $(FLOW_STAMPS)/grt) || exit 1; \
	if [ "$$(cat $(FLOW_STAMPS)/grt-fast 2>/dev/null)" = "$$digest" ]; then \
	  echo "flow grt-fast: inputs unchanged"; \
	else \
	  rm -f $(FLOW_STAMPS)/grt-fast && \
	  HOLD_FAST_VARIABLES=$(FLOW_VARS:.sh=.tcl) HOLD_FAST_INPUT=$(FLOW_RESULTS)/5_1_grt_slow.odb \
	  HOLD_FAST_OUTPUT=$(FLOW_RESULTS)/5_1_grt.odb \
	  openroad -no_init -no_splash -exit -threads $(FLOW_CORES) -log $(HOLD_FAST_LOG) flow/scripts/hold_fast.tcl > /dev/null && \
	  grep "^hold_fast:" $(HOLD_FAST_LOG) && \
	  echo "$$digest" > $(FLOW_STAMPS)/grt-fast; \
	fi

# detailed routing and fill cells, with fewer threads for memory
ROUTE_CORES := $(shell sed -n 's/^export ROUTE_CORES = //p' $(FLOW_CONFIG))
flow-route: flow-grt-fast
	$(call run-stage,route,--stage route $(CORNER_NAMES) --name ROUTE_CORES --file $(FLOW_STAMPS)/grt-fast,NUM_CORES=$(ROUTE_CORES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,5_route.odb)

# Post-route ECO on extracted parasitics: crossing pairs of the routed tree
# (eco_clock.tcl), timing and repair in func at SS and
# then at FF, then in shift at FF and at SS, each in a session of its own,
# and detailed routing of the changed nets once after them all. A session
# reads the SPEF of its database ahead of the constraints. A database is
# extracted in a session of its own that writes no database
# (eco_extract.tcl), or by the routing session once it has written its
# database, since extraction drops the router's patches. The stage reads the
# detailed router's database, kept as 5_route_drt.odb for each new route,
# and writes 5_route.odb, a copy of it where nothing misses.
# Each round starts on the last routing and times it in all four sessions,
# and a session repairs only where it finds a miss (eco_report). A round
# without a miss ends the ECO, so every mode has been timed at both corners
# after the last routing. After ECO_ROUNDS rounds (config.mk) one more round
# only times, and a miss there fails the stage.
# A routing start that stops with DRT-1231 starts again with that pin's net
# unrouted as well, and the last of ECO_ROUTE_STARTS removes every signal
# wire. The pins named in one round's stops are kept for the routing of the
# later rounds: run 033's second round stopped on the SE pin that had
# stopped its first round, whose third start had routed that net again.
ECO_RESULTS := $(FLOW_BUILD)/eco
ECO_LOGS := $(FLOW_BUILD)/logs/asap7/waterton_dtm/base
ECO_ROUNDS := $(shell sed -n 's/^export ECO_ROUNDS = //p' $(FLOW_CONFIG))
ECO_ROUTE_STARTS := $(shell sed -n 's/^export ECO_ROUTE_STARTS = //p' $(FLOW_CONFIG))
ECO_PAIR_MARGIN := $(shell sed -n 's/^export ECO_PAIR_MARGIN = //p' $(FLOW_CONFIG))
ECO_PAIR_REACH := $(shell sed -n 's/^export ECO_PAIR_REACH = //p' $(FLOW_CONFIG))
# Arguments: corner, mode, database read, database written, log name, script, SPEF.
eco-session = ECO_VARIABLES=$(FLOW_VARS:.sh=.tcl) ECO_CORNER=$(1) ECO_MODE=$(2) ECO_INPUT=$(3) ECO_OUTPUT=$(4) \
  ECO_SPEF=$(7) ECO_DRC_REPORT=$(FLOW_REPORTS)/5_4_eco_drc.rpt \
  openroad -no_init -no_splash -exit -threads $(ROUTE_CORES) -log $(ECO_LOGS)/5_4_$(5).log $(6) > /dev/null && \
  grep "^eco:" $(ECO_LOGS)/5_4_$(5).log
flow-eco: flow-route
	@mkdir -p $(ECO_RESULTS)
	@if [ ! -f $(FLOW_RESULTS)/5_route_drt.odb ] || ! cmp -s $(FLOW_STAMPS)/route $(FLOW_STAMPS)/route.kept; then \
	  cp $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route_drt.odb && cp $(FLOW_STAMPS)/route $(FLOW_STAMPS)/route.kept; \
	fi
	@digest=$$($(STAMP) $(CORNER_NAMES) --name FAST_LIB_FILES --name WATERTON_SDC --name ROUTE_CORES --name ECO_HOLD_MARGIN \
	  --name DONT_USE_CELLS --name FILL_CELLS --name RCX_RULES --name ECO_ROUNDS --name ECO_ROUTE_STARTS \
	  --name ECO_SLEW_LIMIT --name ECO_SLEW_MARGIN --name ECO_PAIR_MARGIN --name ECO_PAIR_REACH \
	  $(addprefix --file flow/scripts/,eco.tcl eco_clock.tcl eco_common.tcl eco_extract.tcl eco_route.tcl hold_last.tcl) \
	  --file scripts/clock_skew.tcl \
	  $(addprefix --file ,$(FLOW_SDC)) --file $(FLOW_STAMPS)/route) || exit 1; \
	if [ "$$(cat $(FLOW_STAMPS)/eco 2>/dev/null)" = "$$digest" ]; then \
	  echo "flow eco: inputs unchanged"; \
	else \
	  rm -f $(FLOW_STAMPS)/eco $(ECO_RESULTS)/5_4_*.odb $(ECO_RESULTS)/5_4_*.spef $(ECO_LOGS)/5_4_*.log && \
	  database=$(FLOW_RESULTS)/5_route_drt.odb && spef="" && round=1 && pins="" && \
	  while :; do \
	    if [ $$round -gt $(ECO_ROUNDS) ]; then echo "flow eco: round $$round, timing only"; else echo "flow eco: round $$round"; fi; \
	    first=$$database; start=$$(date +%s); missed=0; extractions=0; \
	    for session in clock:slow func:slow func:fast shift:fast shift:slow; do \
	      mode=$${session%:*}; corner=$${session#*:}; script=flow/scripts/eco.tcl; emode=$$mode; \
	      if [ $$mode = clock ]; then script=flow/scripts/eco_clock.tcl; emode=func; fi; \
	      if [ -z "$$spef" ]; then \
	        extractions=$$((extractions + 1)); spef=$(ECO_RESULTS)/5_4_r$${round}_eco_$$extractions.spef; \
	        $(call eco-session,slow,func,$$database,,r$${round}_eco_extract_$$extractions,flow/scripts/eco_extract.tcl,$$spef) || exit 1; \
	      fi; \
	      repaired=$(ECO_RESULTS)/5_4_r$${round}_eco_$${mode}_$${corner}.odb; \
	      if [ $$round -gt $(ECO_ROUNDS) ]; then repaired=""; fi; \
	      ECO_PAIR_MARGIN=$(ECO_PAIR_MARGIN) ECO_PAIR_REACH=$(ECO_PAIR_REACH) \
	      $(call eco-session,$${corner},$${emode},$$database,$$repaired,r$${round}_eco_$${mode}_$${corner},$$script,$$spef) || exit 1; \
	      if grep -q "^eco: misses at" $(ECO_LOGS)/5_4_r$${round}_eco_$${mode}_$${corner}.log; then missed=1; fi; \
	      if [ -n "$$repaired" ] && [ -f $$repaired ]; then database=$$repaired; spef=""; fi; \
	    done; \
	    echo "flow eco: round $$round sessions took $$(( ($$(date +%s) - start) / 60 )) minutes"; \
	    if [ $$missed -eq 0 ]; then echo "flow eco: round $$round found no miss"; break; fi; \
	    if [ $$round -gt $(ECO_ROUNDS) ]; then \
	      echo "eco: misses remain after $(ECO_ROUNDS) rounds, in the sessions above"; exit 1; \
	    fi; \
	    if [ "$$database" = "$$first" ]; then echo "eco: misses that no session repairs, in the sessions above"; exit 1; fi; \
	    routed=$(ECO_RESULTS)/5_4_r$${round}_eco_routed.odb; spef=$(ECO_RESULTS)/5_4_r$${round}_eco_route.spef; \
	    start=$$(date +%s); attempt=1; \
	    until ECO_RIP_PINS="$$pins" ECO_ROUTE_ALL=$$([ $$attempt -ge $(ECO_ROUTE_STARTS) ] && echo 1 || echo 0) \
	      $(call eco-session,slow,func,$$database,$$routed,r$${round}_eco_route_$$attempt,flow/scripts/eco_route.tcl,$$spef); do \
	      pin=$$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(ECO_LOGS)/5_4_r$${round}_eco_route_$$attempt.log | tail -1); \
	      if [ -z "$$pin" ] || [ $$attempt -ge $(ECO_ROUTE_STARTS) ]; then echo "eco: routing of round $$round failed"; exit 1; fi; \
	      echo "flow eco: no access point on $$pin, routing again"; \
	      pins="$$pins {$$pin}"; attempt=$$((attempt + 1)); \
	    done; \
	    echo "flow eco: round $$round routing took $$(( ($$(date +%s) - start) / 60 )) minutes in $$attempt starts"; \
	    database=$$routed; round=$$((round + 1)); \
	  done && \
	  cp $$database $(FLOW_RESULTS)/5_route.odb && \
	  echo "$$digest" > $(FLOW_STAMPS)/eco; \
	fi

# metal fill, final report, netlist and GDS
flow-final: flow-eco
	$(call run-stage,final,--stage final $(CORNER_NAMES) --file $(FLOW_STAMPS)/eco,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds,6_final.gds)

# constraints, macros and supplies of the newest placed database
FLOW_PLACED = $(shell ls -t $(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/3_3_place_gp.odb 2> /dev/null | head -1)

flow-checks: flow-vars
	@test -n "$(FLOW_PLACED)" || { echo "flow-checks: no placed database"; exit 1; }
	@for mode in func shift; do \
	  CHECK_VARIABLES=$(FLOW_VARS:.sh=.tcl) CHECK_DATABASE=$(FLOW_PLACED) CHECK_SDC=constraints/$$mode.sdc \
	  CHECK_REPORT=$(FLOW_REPORTS)/unconstrained_$$mode.txt \
	  $(OPENROAD_CHECK) -log $(FLOW_REPORTS)/design_checks_$$mode.log flow/scripts/check_design.tcl > /dev/null; \
	  echo "design checks in $$mode mode on $(FLOW_PLACED)"; \
	  python3 flow/scripts/check_log.py $(FLOW_REPORTS)/design_checks_$$mode.log || exit 1; \
	done

# each case must fail the design checks
check-design-cases: flow-vars
	@test -n "$(FLOW_PLACED)" || { echo "check-design-cases: no placed database"; exit 1; }
	@for sdc in tests/cases/design_*.sdc; do \
	  log=$(FLOW_REPORTS)/$$(basename $$sdc .sdc).log; \
	  CHECK_VARIABLES=$(FLOW_VARS:.sh=.tcl) CHECK_DATABASE=$(FLOW_PLACED) CHECK_SDC=$$sdc \
	  CHECK_REPORT=$(FLOW_REPORTS)/unconstrained_case.txt \
	  $(OPENROAD_CHECK) -log $$log flow/scripts/check_design.tcl > /dev/null; \
	  if python3 flow/scripts/check_log.py $$log > $$log.result; then \
	    echo "$$sdc: passed the design checks but must fail"; exit 1; \
	  else \
	    echo "$$sdc: fails as expected"; grep -v "^design checks" $$log.result | head -3; \
	  fi; \
	done

# worst paths by clock and the Vt mix, and a picture for the run records
flow-paths: flow-vars
	@test -n "$(FLOW_PLACED)" || { echo "flow-paths: no placed database"; exit 1; }
	REPORT_VARIABLES=$(FLOW_VARS:.sh=.tcl) REPORT_DATABASE=$(FLOW_PLACED) REPORT_SDC=$(FLOW_RESULTS)/2_floorplan.sdc \
	  REPORT_COUNT=400 $(OPENROAD_CHECK) flow/scripts/report_paths.tcl > $(FLOW_REPORTS)/paths.txt
	sed -n '/^summary/,/^paths/p' $(FLOW_REPORTS)/paths.txt

flow-picture:
	@test -n "$(FLOW_PLACED)" || { echo "flow-picture: no placed database"; exit 1; }
	$(PYTHON_EXE) flow/scripts/picture.py $(FLOW_PLACED) $(FLOW_REPORTS)/placement.png

check-floorplan:
	@test -n "$(FLOW_PLACED)" || { echo "check-floorplan: no placed database"; exit 1; }
	openroad -python -exit scripts/check_floorplan.py --config flow/config.mk --odb $(FLOW_PLACED)

# the same targets on the routed database, fill and decap aside
check-final:
	openroad -python -exit scripts/check_floorplan.py --config flow/config.mk --odb $(FLOW_RESULTS)/6_final.odb --routed

# each case must fail the floorplan check
check-floorplan-cases:
	@test -n "$(FLOW_PLACED)" || { echo "check-floorplan-cases: no placed database"; exit 1; }
	@for config in tests/cases/floorplan_*.mk; do \
	  if openroad -python -exit scripts/check_floorplan.py --config $$config --odb $(FLOW_PLACED) > $(FLOW_REPORTS)/$$(basename $$config .mk).log 2>&1; then \
	    echo "$$config: passed the floorplan check but must fail"; exit 1; \
	  else \
	    echo "$$config: fails as expected"; grep FAIL $(FLOW_REPORTS)/$$(basename $$config .mk).log; \
	  fi; \
	done
	@for case in tests/cases/floorplan_*.py; do \
	  name=$$(basename $$case .py); \
	  openroad -python -exit $$case $(FLOW_PLACED) $(FLOW_BUILD)/$$name.odb > $(FLOW_REPORTS)/$$name.log 2>&1 || exit 1; \
	  if openroad -python -exit scripts/check_floorplan.py --config flow/config.mk --odb $(FLOW_BUILD)/$$name.odb >> $(FLOW_REPORTS)/$$name.log 2>&1; then \
	    echo "$$case: passed the floorplan check but must fail"; exit 1; \
	  else \
	    echo "$$case: fails as expected"; grep FAIL $(FLOW_REPORTS)/$$name.log; \
	  fi; \
	  rm -f $(FLOW_BUILD)/$$name.odb; \
	done

signoff-early:
	@test -n "$(FLOW_PLACED)" || { echo "signoff-early: no placed database"; exit 1; }
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_PLACED) -j $(EARLY_CORES) --out $(BUILD)/signoff_early

# What CI runs from a clean checkout. The early sign-off run, the longest
# check, starts first and the others follow beside it.
flow-ci: flow-global-place
	$(MAKE) --no-print-directory --jobs 2 --keep-going --output-sync=target \
	  signoff-early flow-checks check-design-cases check-floorplan check-floorplan-cases

flow-clean:
	rm -rf $(FLOW_BUILD)
