# Hand-off views of waterton_dtm from the routed database

DATABASE ?= build/flow/results/asap7/waterton_dtm/base/6_final.odb
VIEWS_GDS ?= $(DATABASE:.odb=.gds)
VIEWS_DIR ?= build/views
VIEWS_LOGS = $(VIEWS_DIR)/logs
VIEWS_THREADS ?= 4
VIEWS = waterton_dtm.gds waterton_dtm.lef waterton_dtm.v waterton_dtm_pins.csv waterton_dtm.spef \
  waterton_dtm_ss.lib waterton_dtm_ss_min.lib waterton_dtm_ff.lib waterton_dtm_ff_min.lib \
  waterton_dtm_func.sdc waterton_dtm_shift.sdc waterton_dtm_func_models.sdc

# One openroad session on VIEWS_THREADS threads, with its log shown only on failure.
# Arguments: log name, script, the views it must write, its own variables.
define views-run
@start=$$(date +%s); \
$(4) VIEWS_DATABASE=$(DATABASE) VIEWS_DIR=$(VIEWS_DIR) VIEWS_LOGS=$(VIEWS_LOGS) openroad -no_init -no_splash -exit -threads $(VIEWS_THREADS) \
  -log $(VIEWS_LOGS)/$(1).log $(2) > /dev/null || \
  { tail -5 $(VIEWS_LOGS)/$(1).log; echo "views: $(2) failed, see $(VIEWS_LOGS)/$(1).log"; exit 1; }; \
for view in $(3); do \
  test -s $(VIEWS_DIR)/$$view || \
    { tail -3 $(VIEWS_LOGS)/$(1).log; echo "views: $(2) wrote no $(VIEWS_DIR)/$$view"; exit 1; }; \
done; \
echo "views: $(3) in $$(($$(date +%s) - start)) s"
endef

# a setting of the flow, as ORFS printed it at the start
views-kit = $$(sed -n 's/^$(1): //p' $(VIEWS_LOGS)/kit.txt)

.PHONY: views views-start views-gds views-layout views-pins views-spef views-liberty views-sdc views-check views-check-bad

views-start:
	@test -s $(DATABASE) || { echo "views: no database $(DATABASE)"; exit 1; }
	@test -s $(VIEWS_GDS) || { echo "views: no GDS $(VIEWS_GDS)"; exit 1; }
	rm -rf $(addprefix $(VIEWS_DIR)/,$(VIEWS)) $(VIEWS_LOGS)
	mkdir -p $(VIEWS_LOGS)
	@echo "views: the flow's corners and extraction rules"
	MAKEFLAGS= make --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	  print-SLOW_LIB_FILES print-FAST_LIB_FILES print-RCX_RULES > $(VIEWS_LOGS)/kit.txt
	@for name in SLOW_LIB_FILES FAST_LIB_FILES RCX_RULES; do \
	  grep -q "^$$name: ." $(VIEWS_LOGS)/kit.txt || { echo "views: the flow gives no $$name"; exit 1; }; \
	done

views-gds: views-start
	cp $(VIEWS_GDS) $(VIEWS_DIR)/waterton_dtm.gds

# abstract and netlist
views-layout: views-start
	$(call views-run,layout,scripts/views_layout.tcl,waterton_dtm.lef waterton_dtm.v)

views-pins: views-start
	openroad -no_init -python -exit scripts/views_pins.py $(DATABASE) $(VIEWS_DIR)/waterton_dtm_pins.csv \
	  > $(VIEWS_LOGS)/pins.log || { tail -5 $(VIEWS_LOGS)/pins.log; exit 1; }
	@tail -1 $(VIEWS_LOGS)/pins.log

views-spef: views-start
	$(call views-run,spef,scripts/views_spef.tcl,waterton_dtm.spef,VIEWS_RULES=$(call views-kit,RCX_RULES))

# Each corner has a session of its own: with both loaded, the fast model gets
# the slow clock-to-output. A session takes about 6 minutes, most of it in
# reading the parasitics again for each output load.
views-liberty: views-spef
	$(call views-run,liberty_ss,scripts/views_timing.tcl,waterton_dtm_ss.lib waterton_dtm_ss_min.lib,VIEWS_LIBS="$(call views-kit,SLOW_LIB_FILES)" VIEWS_LIBRARY=waterton_dtm_ss)
	$(call views-run,liberty_ff,scripts/views_timing.tcl,waterton_dtm_ff.lib waterton_dtm_ff_min.lib,VIEWS_LIBS="$(call views-kit,FAST_LIB_FILES)" VIEWS_LIBRARY=waterton_dtm_ff)

# both modes flattened at the slow corner, for the netlist; the functional
# boundary for the Liberty models as written
views-sdc: views-spef
	$(call views-run,sdc_func,scripts/views_sdc.tcl,waterton_dtm_func.sdc,VIEWS_LIBS="$(call views-kit,SLOW_LIB_FILES)" VIEWS_MODE=func)
	$(call views-run,sdc_shift,scripts/views_sdc.tcl,waterton_dtm_shift.sdc,VIEWS_LIBS="$(call views-kit,SLOW_LIB_FILES)" VIEWS_MODE=shift)
	sed '1i # waterton_dtm in func mode at its ports, for the Liberty models; constraints/integration_func.sdc' \
	  constraints/integration_func.sdc > $(VIEWS_DIR)/waterton_dtm_func_models.sdc

views: views-gds views-layout views-pins views-liberty views-sdc
	@missing=0; \
	for view in $(VIEWS); do \
	  if [ -s $(VIEWS_DIR)/$$view ]; then \
	    printf '%12d  %s\n' $$(stat -c %s $(VIEWS_DIR)/$$view) $(VIEWS_DIR)/$$view; \
	  else \
	    echo "views: $(VIEWS_DIR)/$$view is missing or empty"; missing=1; \
	  fi; \
	done; \
	exit $$missing

# The models in a wrapper against the flat block, port by port, at each corner
VIEWS_CHECK_BUILD := build/views_check
VIEWS_CHECK_TOLERANCE ?= 5.0
views-check = python3 scripts/views_check.py --corner $(1) --model $(2) --libs "$(call views-kit,$(3))" \
  --database $(DATABASE) --spef $(VIEWS_DIR)/waterton_dtm.spef --pins $(VIEWS_DIR)/waterton_dtm_pins.csv \
  --tolerance $(VIEWS_CHECK_TOLERANCE) --threads $(VIEWS_THREADS)

views-check:
	$(call views-check,ss,$(VIEWS_DIR)/waterton_dtm_ss.lib,SLOW_LIB_FILES) --build $(VIEWS_CHECK_BUILD)/ss
	$(call views-check,ff,$(VIEWS_DIR)/waterton_dtm_ff.lib,FAST_LIB_FILES) --build $(VIEWS_CHECK_BUILD)/ff

# The bad copy of the slow models asks for in_tdata[0] 40 ps earlier, so that
# port's setup, and no other check, must be reported. The flat side of an
# earlier views-check is reused where there is one.
views-check-bad:
	mkdir -p $(VIEWS_CHECK_BUILD)/bad
	for model in waterton_dtm_ss waterton_dtm_ss_min; do \
	  python3 tests/cases/views_late_setup_arc.py 'in_tdata[0]' 40 $(VIEWS_DIR)/$$model.lib $(VIEWS_CHECK_BUILD)/bad/$$model.lib || exit 1; \
	done
	$(call views-check,ss,$(VIEWS_CHECK_BUILD)/bad/waterton_dtm_ss.lib,SLOW_LIB_FILES) --build $(VIEWS_CHECK_BUILD)/bad/ss \
	  --flat-from $(VIEWS_CHECK_BUILD)/ss > $(VIEWS_CHECK_BUILD)/bad/check.log 2>&1; \
	  status=$$?; cat $(VIEWS_CHECK_BUILD)/bad/check.log; test $$status -eq 1
	grep -q '^MISMATCH in_tdata\[0\] setup: .*difference -40' $(VIEWS_CHECK_BUILD)/bad/check.log
	test $$(grep -c '^MISMATCH' $(VIEWS_CHECK_BUILD)/bad/check.log) -eq 1
	@echo "views-check-bad: the shifted arc of in_tdata[0] failed its setup check, as expected"
