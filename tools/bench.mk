# The team's simulator for the testbench (tests/bench.mk): four states, and two states from a random start

BENCH_SIMULATOR := poppy sim

# run_bench_simulation: file list, plusargs, log, variant (four_state or random_start), seed
define run_bench_simulation
$(BENCH_SIMULATOR) -f $(1) --top exec_cluster_tb --seed $(5) \
	$(if $(filter random_start,$(4)),--two-state=random:$(5) --two-state-module exec_cluster) \
	$(2) +period_ns=0.833 > $(3) 2>&1
endef
