# Bench in the chip's capture order at every accepted skid depth, each run's
# beat digest compared with the RTL's own order on a copy of the same depth

BENCH_ORDER_DEPTHS ?= 2 4 8
BENCH_ORDER_BUILD := $(BUILD)/bench_order

.PHONY: bench-order

# Every depth runs even after one fails, and the target fails at the end.
bench-order:
	@test -n "$(strip $(BENCH_ORDER_DEPTHS))" || { echo "bench-order: no depth given"; exit 1; }
	@status=0; \
	for depth in $(BENCH_ORDER_DEPTHS); do \
	  own=$(BENCH_ORDER_BUILD)/own/$$depth; \
	  chip=$(BENCH_ORDER_BUILD)/chip/$$depth; \
	  echo "== SKID_DEPTH $$depth, own order"; \
	  python3 scripts/skid_depth.py $$depth $$own \
	    && $(SIGNOFF) run $$own/waterton_dtm.toml --only design,bench $(SIGNOFF_JOBS) --out $$own/signoff \
	    || { echo "bench-order: SKID_DEPTH $$depth failed in the own order"; status=1; }; \
	  echo "== SKID_DEPTH $$depth, chip order"; \
	  python3 scripts/chip_order.py copy $$depth $$chip \
	    && $(SIGNOFF) run $$chip/waterton_dtm.toml --only design,bench $(SIGNOFF_JOBS) --out $$chip/signoff \
	    || { echo "bench-order: SKID_DEPTH $$depth failed in the chip order"; status=1; }; \
	  echo "== SKID_DEPTH $$depth, digests"; \
	  python3 scripts/chip_order.py compare $$own/signoff $$chip/signoff \
	    || { echo "bench-order: SKID_DEPTH $$depth gives other beats in the chip order"; status=1; }; \
	done; \
	exit $$status
