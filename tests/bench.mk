# Testbench: case files from the model, and every run of design.json, in the team's simulator (four states,
# and two states from a random start) and in Verilator, which sign-off uses

include tools/bench.mk

BENCH_BUILD ?= build/tb
BENCH_RTL ?= rtl/cluster_pkg.sv $(sort $(filter-out rtl/cluster_pkg.sv,$(wildcard rtl/*.sv)))
BENCH_TB := tb/exec_cluster_tb.sv
BENCH_JOBS ?= 12
BENCH_MODELS := tb/fakeram_256x128.sv $(BENCH_BUILD)/models/ICGx2_ASAP7_75t_R.v
BENCH_SOURCES = $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_TB)
BENCH_VERILATOR_FLAGS := --binary --timing -O2 -Wno-fatal --timescale 1ns/1ps --top-module exec_cluster_tb

.PHONY: cases model-selftest bench bench-build bench-sim

cases:
	PYTHONDONTWRITEBYTECODE=1 python3 -m model.cases

model-selftest:
	PYTHONDONTWRITEBYTECODE=1 python3 -m model.selftest

# Simulation model of the kit's clock gate: a plain latch and AND. The SRAM's model is our own.
$(BENCH_BUILD)/models/ICGx2_ASAP7_75t_R.v:
	mkdir -p $(dir $@)
	printf '%s\n' 'module ICGx2_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);' \
		'  reg enable_latch;' '  always_latch if (!CLK) enable_latch = ENA | SE;' '  assign GCLK = CLK & enable_latch;' 'endmodule' > $@

$(BENCH_BUILD)/plain/bench: $(BENCH_SOURCES)
	verilator $(BENCH_VERILATOR_FLAGS) -j 0 -Mdir $(BENCH_BUILD)/plain -o bench $(BENCH_SOURCES) \
		> $(BENCH_BUILD)/plain.build.log 2>&1 || (tail -40 $(BENCH_BUILD)/plain.build.log; exit 1)

# Same bench with every uninitialised bit random, so that nothing is judged before reset acts
$(BENCH_BUILD)/random_start/bench: $(BENCH_SOURCES)
	verilator $(BENCH_VERILATOR_FLAGS) --x-assign unique --x-initial unique -j 0 \
		-Mdir $(BENCH_BUILD)/random_start -o bench $(BENCH_SOURCES) \
		> $(BENCH_BUILD)/random_start.build.log 2>&1 || (tail -40 $(BENCH_BUILD)/random_start.build.log; exit 1)

$(BENCH_BUILD)/plain/bench $(BENCH_BUILD)/random_start/bench: | $(BENCH_BUILD)

$(BENCH_BUILD):
	mkdir -p $@

bench-build: $(BENCH_BUILD)/plain/bench $(BENCH_BUILD)/random_start/bench

# Each run prints its time and last line. The runs of random start also seed that state per run.
bench: bench-build
	@mkdir -p $(BENCH_BUILD)/logs/plain $(BENCH_BUILD)/logs/random_start
	@python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' \
		> $(BENCH_BUILD)/runs.txt
	@for variant in plain random_start; do \
		extra=""; \
		if [ $$variant = random_start ]; then extra="+verilator+rand+reset+2"; fi; \
		n=0; \
		while read -r plusargs; do \
			n=$$((n + 1)); \
			echo "$$variant $$plusargs $$extra +verilator+seed+$$n"; \
		done < $(BENCH_BUILD)/runs.txt; \
	done | xargs -P $(BENCH_JOBS) -L 1 sh -c ' \
		variant=$$0; \
		name=$$(echo "$$1 $$2" | sed "s/+verilator.*//; s/+//g; s/ *$$//; s/ /,/g"); \
		log=$(BENCH_BUILD)/logs/$$variant/$$name.log; \
		start=$$(date +%s%N); \
		$(BENCH_BUILD)/$$variant/bench "$$@" +period_ns=0.833 > $$log 2>&1; \
		milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
		printf "%-13s %-22s %6d ms  %s\n" $$variant $$name $$milliseconds \
			"$$(grep -E "^BENCH (PASS|FAIL)|%Error" $$log | tail -n 1)"' \
		| sort | tee $(BENCH_BUILD)/summary.txt
	@! grep -v "BENCH PASS$$" $(BENCH_BUILD)/summary.txt > /dev/null

# The same runs in the team's simulator
bench-sim: $(BENCH_BUILD)/models/ICGx2_ASAP7_75t_R.v
	@mkdir -p $(BENCH_BUILD)/logs/sim_four_state $(BENCH_BUILD)/logs/sim_random_start
	@printf '%s\n' $(BENCH_SOURCES) > $(BENCH_BUILD)/files.f
	@python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' \
		> $(BENCH_BUILD)/runs.txt
	@n=0; failed=0; while read -r plusargs; do \
		n=$$((n + 1)); \
		name=$$(echo "$$plusargs" | sed "s/+//g; s/ /,/g"); \
		for variant in four_state random_start; do \
			log=$(BENCH_BUILD)/logs/sim_$$variant/$$name.log; mkdir -p $$(dirname $$log); \
			$(call run_bench_simulation,$(BENCH_BUILD)/files.f,$$plusargs,$$log,$$variant,$$n); \
			printf "%-13s %-22s %s\n" $$variant $$name "$$(grep -E "^BENCH (PASS|FAIL)" $$log | tail -n 1)"; \
		done; \
	done < $(BENCH_BUILD)/runs.txt | tee $(BENCH_BUILD)/sim_summary.txt
	@! grep -v "BENCH PASS$$" $(BENCH_BUILD)/sim_summary.txt > /dev/null
