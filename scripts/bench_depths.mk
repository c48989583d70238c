# Bench at the other accepted skid depths, each on a copy of the top with
# that default, so the committed RTL keeps its own

BENCH_DEPTHS ?= 4 8
BENCH_DEPTHS_BUILD := $(BUILD)/bench_depths

.PHONY: bench-depths

# Every depth runs even after one fails, and the target fails at the end.
bench-depths:
	@test -n "$(strip $(BENCH_DEPTHS))" || { echo "bench-depths: no depth given"; exit 1; }
	@status=0; \
	for depth in $(BENCH_DEPTHS); do \
	  echo "== SKID_DEPTH $$depth"; \
	  python3 scripts/skid_depth.py $$depth $(BENCH_DEPTHS_BUILD)/$$depth \
	    && $(SIGNOFF) run $(BENCH_DEPTHS_BUILD)/$$depth/waterton_dtm.toml --only design,bench $(SIGNOFF_JOBS) \
	         --out $(BENCH_DEPTHS_BUILD)/$$depth/signoff \
	    || { echo "bench-depths: SKID_DEPTH $$depth failed"; status=1; }; \
	done; \
	exit $$status
