# Continuous integration: make ci
# Each step prints one line PASS or FAIL; the last line counts them.

CI_LEVELS   := lane_slice operand_xbar exec_cluster
CI_OUT      := $(BUILD)/ci
CI_FUNCTION ?= lock,design,bench,mutants

.PHONY: ci ci-function ci-flow ci-checks ci-early ci-equiv

ci:
	@mkdir -p $(CI_OUT)
	@rm -f $(CI_OUT)/steps.txt
	-@$(MAKE) --no-print-directory ci-function
	-@$(MAKE) --no-print-directory ci-flow
	-@$(MAKE) --no-print-directory ci-checks
	-@$(MAKE) --no-print-directory ci-early
	-@$(MAKE) --no-print-directory ci-equiv
	@python3 scripts/ci_summary.py $(CI_OUT)/steps.txt

# ci_step: name, command; the outcome goes to the step list, the log beside it
define ci_step
	@if $(2) > $(CI_OUT)/$(1).log 2>&1; then echo "PASS $(1)" | tee -a $(CI_OUT)/steps.txt; \
	else echo "FAIL $(1)" | tee -a $(CI_OUT)/steps.txt; tail -20 $(CI_OUT)/$(1).log; fi
endef

# Function: the bench on the RTL, and its mutants, for each level
ci-function:
	$(foreach level,$(CI_LEVELS),$(call ci_step,function-$(level),signoff run signoff/$(level).toml --only $(CI_FUNCTION) --out $(CI_OUT)/$(level).function)
	)

# Flow at full size, as far as each level goes, with its own checks
ci-flow:
	$(call ci_step,flow,$(MAKE) --no-print-directory -j2 all-place)
	$(foreach level,$(CI_LEVELS),$(call ci_step,flow-check-$(level),$(MAKE) --no-print-directory check-flow-$(level))
	)

# Floorplan and scan rules of the placed design and the flow's settings
ci-checks:
	$(foreach level,$(CI_LEVELS),$(call ci_step,floorplan-$(level),$(MAKE) --no-print-directory check-floorplan-$(level))
	)

# Constraints and taps of each placed level
ci-early:
	$(foreach level,$(CI_LEVELS),$(call ci_step,early-$(level),signoff run signoff/$(level).toml --early $(BUILD)/$(level)/detail/detail.def --out $(CI_OUT)/$(level).early)
	)

# The last netlist of the flow against the RTL
ci-equiv:
	$(foreach level,$(CI_LEVELS),$(call ci_step,equiv-$(level),$(MAKE) --no-print-directory equiv-$(level))
	)
