# Continuous integration: make ci
# Each step prints one line, PASS or FAIL with its name; the last line counts them.

CI_LEVELS   := lane_slice operand_xbar exec_cluster
CI_OUT      := $(BUILD)/ci
CI_FUNCTION ?= lock,design,bench,mutants,coverage

CI_CHECKS := scan-shift reset-x latency latency-netlist floorplan slvt outline ir-split flat-timing clock

CI_STEPS := bench-sim $(foreach level,$(CI_LEVELS),function-$(level)) flow \
            $(foreach level,$(CI_LEVELS),flow-check-$(level) floorplan-$(level) early-$(level) equiv-$(level)) \
            signoff-inputs $(addprefix own-,$(CI_CHECKS))

.PHONY: ci
ci:
	@mkdir -p $(CI_OUT)
	@rm -f $(CI_OUT)/steps.txt
	@for step in $(CI_STEPS); do \
		if $(MAKE) --no-print-directory ci-step-$$step > $(CI_OUT)/$$step.log 2>&1; then \
			echo "PASS $$step" | tee -a $(CI_OUT)/steps.txt; \
		else \
			echo "FAIL $$step" | tee -a $(CI_OUT)/steps.txt; tail -20 $(CI_OUT)/$$step.log; \
		fi; \
	done
	@python3 scripts/ci_summary.py $(CI_OUT)/steps.txt

# The bench on the RTL, and its mutants
ci-step-function-%:
	signoff run signoff/$*.toml --only $(CI_FUNCTION) --out $(CI_OUT)/$*.function

# The flow at full size through detailed routing and GDS at every level; the top is placed on the routed
# partitions
ci-step-flow:
	$(MAKE) --no-print-directory -j2 all-place
	$(MAKE) --no-print-directory -j2 route-lane_slice route-operand_xbar gds-lane_slice gds-operand_xbar
	$(MAKE) --no-print-directory route-exec_cluster gds-exec_cluster

ci-step-flow-check-%:
	$(MAKE) --no-print-directory check-flow-$*

# Floorplan and scan rules of the placed design and the flow's settings
ci-step-floorplan-%:
	$(MAKE) --no-print-directory check-floorplan-$*

# Constraints and taps of each placed level
ci-step-early-%:
	signoff run signoff/$*.toml --early $(BUILD)/$*/detail/detail.def --out $(CI_OUT)/$*.early

# The last netlist of the flow against the RTL
ci-step-equiv-%:
	$(MAKE) --no-print-directory equiv-$*

# The testbench in the team's simulator
ci-step-bench-sim:
	$(MAKE) --no-print-directory bench-sim

# Parasitics, final netlists and IR drop of every routed level, by sign-off's own extraction, for the
# project's flat timing, clock and IR split checks
ci-step-signoff-inputs:
	$(MAKE) --no-print-directory -j3 $(foreach level,$(CI_LEVELS),ci-signoff-inputs-$(level))

ci-signoff-inputs-%:
	signoff run signoff/$*.toml -j4 --only parasitics,ir --out $(CI_OUT)/signoff/$*

# The project's own checks; one that fails passes here only while signoff/pending lists it by name
ci-step-own-%:
	@if $(MAKE) --no-print-directory SIGNOFF_RESULTS=$(CI_OUT)/signoff check-$*; then true; \
	elif grep -q "^$* " signoff/pending; then echo "check-$* fails and is listed in signoff/pending"; \
	else exit 1; fi

# The project's own checks
include checks.mk
