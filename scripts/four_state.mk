# Four-state reset check in Icarus

FOUR_STATE_BUILD := build/fourstate
FOUR_STATE_REPLACE ?=
FOUR_STATE_BAD := $(FOUR_STATE_BUILD)/bad/dtm_ingress.sv

.PHONY: four-state four-state-bad

four-state:
	FOUR_STATE_BUILD=$(FOUR_STATE_BUILD) FOUR_STATE_REPLACE='$(FOUR_STATE_REPLACE)' scripts/four_state.sh

# The bad copy loses the flush reset of the ingress skid count, so in_tready
# must be reported unknown; any other outcome fails this target.
four-state-bad:
	mkdir -p $(dir $(FOUR_STATE_BAD))
	sed -f tests/cases/four_state_no_skid_reset.sed rtl/dtm_ingress.sv >$(FOUR_STATE_BAD)
	! cmp -s rtl/dtm_ingress.sv $(FOUR_STATE_BAD)
	FOUR_STATE_BUILD=$(FOUR_STATE_BUILD)/bad FOUR_STATE_REPLACE='$(FOUR_STATE_REPLACE) rtl/dtm_ingress.sv=$(FOUR_STATE_BAD)' \
	  scripts/four_state.sh >$(FOUR_STATE_BUILD)/bad/check.log 2>&1; \
	  status=$$?; cat $(FOUR_STATE_BUILD)/bad/check.log; test $$status -eq 1
	grep -q '^UNKNOWN in_tready' $(FOUR_STATE_BUILD)/bad/check.log
	@echo "four-state-bad: in_tready reported unknown, as expected"
