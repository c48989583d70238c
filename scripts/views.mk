# Hand-off views of waterton_dtm from the routed database

DATABASE ?= build/flow/results/asap7/waterton_dtm/base/6_final.odb
VIEWS_GDS ?= $(DATABASE:.odb=.gds)
VIEWS_DIR ?= build/views
VIEWS_LOGS = $(VIEWS_DIR)/logs
VIEWS = waterton_dtm.gds waterton_dtm.lef waterton_dtm.v waterton_dtm_pins.csv waterton_dtm.spef \
  waterton_dtm_ss.lib waterton_dtm_ff.lib waterton_dtm_func.sdc waterton_dtm_shift.sdc

# One openroad session on four threads, with its log shown only on failure.
# Arguments: log name, script, the views it must write, its own variables.
define views-run
@start=$$(date +%s); \
$(4) VIEWS_DATABASE=$(DATABASE) VIEWS_DIR=$(VIEWS_DIR) openroad -no_init -no_splash -exit -threads 4 \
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

.PHONY: views views-start views-gds views-layout views-pins views-spef views-liberty views-sdc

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
# the slow clock-to-output.
views-liberty: views-spef
	$(call views-run,liberty_ss,scripts/views_timing.tcl,waterton_dtm_ss.lib,VIEWS_LIBS="$(call views-kit,SLOW_LIB_FILES)" VIEWS_LIBRARY=waterton_dtm_ss)
	$(call views-run,liberty_ff,scripts/views_timing.tcl,waterton_dtm_ff.lib,VIEWS_LIBS="$(call views-kit,FAST_LIB_FILES)" VIEWS_LIBRARY=waterton_dtm_ff)

# both modes, flattened at the slow corner
views-sdc: views-spef
	$(call views-run,sdc_func,scripts/views_sdc.tcl,waterton_dtm_func.sdc,VIEWS_LIBS="$(call views-kit,SLOW_LIB_FILES)" VIEWS_MODE=func)
	$(call views-run,sdc_shift,scripts/views_sdc.tcl,waterton_dtm_shift.sdc,VIEWS_LIBS="$(call views-kit,SLOW_LIB_FILES)" VIEWS_MODE=shift)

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
