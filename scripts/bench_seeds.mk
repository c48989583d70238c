# Bench at many seeds: workload seeds 1 to 60, buffer and overlap seeds 1 to
# 20, at each accepted skid depth, on the binaries of make bench and make
# bench-depths

BENCH_SEEDS_BUILD := $(BUILD)/bench_seeds
BENCH_SEEDS_TESTS ?= workload=1-60 buffer=1-20 overlap=1-20
BENCH_SEEDS_JOBS ?= 4

.PHONY: bench-seeds

bench-seeds:
	@mkdir -p $(BENCH_SEEDS_BUILD)
	python3 scripts/bench_seeds.py --jobs $(BENCH_SEEDS_JOBS) --report $(BENCH_SEEDS_BUILD)/failures.tsv \
	  --run 2=$(BUILD)/signoff/bench/bench \
	  $(foreach depth,$(BENCH_DEPTHS),--run $(depth)=$(BENCH_DEPTHS_BUILD)/$(depth)/signoff/bench) \
	  $(addprefix --test ,$(BENCH_SEEDS_TESTS))
