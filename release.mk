# Whole sign-off of every level, and the hand-off set

.PHONY: signoff signoff-paths views doc-integration

# Sign-off
# SIGNOFF_ARGS goes to every run (--record, --release), SIGNOFF_JOBS is the cores each run may use.
SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= 4
SIGNOFF_LOG      := $(SIGNOFF_RESULTS)/signoff.log
SIGNOFF_VERDICTS := $(SIGNOFF_RESULTS)/verdicts.txt

# The own checks run in a make of their own, which finds the final DEFs that this one has just built.
# It is called through a variable, so that make -n lists it instead of running it.
RECHECK = $(MAKE) --no-print-directory

# The configurations in signoff/ name the files under build/, and the top's levels check reads the
# partitions' runs from build/signoff, so a run from another folder would judge other files.
signoff-paths:
	@[ "$$(realpath -m $(BUILD))" = "$$(realpath -m build)" ] && \
	[ "$$(realpath -m $(SIGNOFF_RESULTS))" = "$$(realpath -m build/signoff)" ] || \
	{ echo "FAIL  signoff: signoff/*.toml read build/ and build/signoff, so BUILD and SIGNOFF_RESULTS must point there"; exit 1; }

# signoff_level: level
# A level is signed off only on a clean exit with SIGNOFF PASS; an OPEN level fails the target too.
define signoff_level
{ signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_RESULTS)/$(1) $(SIGNOFF_ARGS) 2>&1; \
  echo $$? > $(SIGNOFF_RESULTS)/$(1).status; } | tee $(SIGNOFF_RESULTS)/$(1).log | tee -a $(SIGNOFF_LOG); \
status=$$(cat $(SIGNOFF_RESULTS)/$(1).status); line=$$(grep "^SIGNOFF " $(SIGNOFF_RESULTS)/$(1).log | tail -1); \
case "$$status $$line" in "0 SIGNOFF PASS"*) word=PASS ;; "0 SIGNOFF OPEN"*) word=OPEN ;; *) word=FAIL ;; esac; \
echo "$$word  signoff $(1): $${line:-no verdict, exit $$status}" | tee -a $(SIGNOFF_VERDICTS) $(SIGNOFF_LOG)
endef

# own_check: name
define own_check
{ $(RECHECK) check-$(1) 2>&1; echo $$? > $(SIGNOFF_RESULTS)/check.status; } | tee -a $(SIGNOFF_LOG); \
if [ "$$(cat $(SIGNOFF_RESULTS)/check.status)" = 0 ]; then word=PASS; note=; else word=FAIL; \
  note=$$(grep -q "^$(1) " signoff/pending && echo " (listed in signoff/pending)"); fi; \
echo "$$word  check $(1)$$note" | tee -a $(SIGNOFF_VERDICTS) $(SIGNOFF_LOG)
endef

signoff_items := $(words $(LEVELS) $(CHECK_NAMES))

# Partitions first, since the top's levels check reads their runs.
signoff: signoff-paths $(foreach level,$(LEVELS),$(BUILD)/$(level)/final/$(level).gds) \
         $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/abstract/$(p).lef)
	@mkdir -p $(SIGNOFF_RESULTS) && rm -f $(SIGNOFF_LOG) $(SIGNOFF_VERDICTS)
	@$(foreach level,$(LEVELS),$(call signoff_level,$(level));) true
	@for check in $(CHECK_NAMES); do $(call own_check,$$check); done
	@{ echo; echo "Sign-off of $(LEVELS) and the own checks"; cat $(SIGNOFF_VERDICTS); \
	  echo "signoff: $$(grep -c '^PASS' $(SIGNOFF_VERDICTS)) passed, $$(grep -c '^OPEN' $(SIGNOFF_VERDICTS)) open," \
	       "$$(grep -c '^FAIL' $(SIGNOFF_VERDICTS)) failed of $(signoff_items); log in $(SIGNOFF_LOG)"; } | tee -a $(SIGNOFF_LOG)
	@[ $$(grep -c '^PASS' $(SIGNOFF_VERDICTS)) -eq $(signoff_items) ]

# Hand-off set
# The top's LEF and timing views are written as the partitions' are.
HANDOFF       := $(BUILD)/handoff
HANDOFF_MODES := func shift

$(eval $(call abstract_rules,exec_cluster))

handoff_files = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .v $(foreach corner,$(CORNERS),.$(corner).lib .$(corner).spef) \
                $(foreach mode,$(HANDOFF_MODES),.$(mode).sdc))

# The kit has one set of extraction rules (rcx_patterns.rules), so every corner's SPEF is a copy of the
# one that the final stage writes.
define handoff_rules
$(HANDOFF)/$(1)/$(1).gds: $(BUILD)/$(1)/final/$(1).gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).lef: $(BUILD)/$(1)/abstract/$(1).lef
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).%.lib: $(BUILD)/$(1)/abstract/$(1).%.lib
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).v: $(BUILD)/$(1)/final/final.odb
	@mkdir -p $$(@D)
	cp $(BUILD)/$(1)/final/$(1).v $$@

$(HANDOFF)/$(1)/$(1).%.spef: $(BUILD)/$(1)/final/final.odb
	@mkdir -p $$(@D)
	cp $(BUILD)/$(1)/final/$(1).spef $$@

$(HANDOFF)/$(1)/$(1).%.sdc: $(BUILD)/$(1)/final/final.odb
	@mkdir -p $$(@D)
	cp $(BUILD)/$(1)/final/$(1).$$*.sdc $$@
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(level))))

# Table of the set
corner_name_SS  := slow
corner_name_TT  := typical
corner_name_FF  := fast
mode_name_func  := functional mode
mode_name_shift := scan shift
gds_use_lane_slice   := Layout with the cells merged in and the SRAM (fakeram_256x128) an empty cell, as the kit has no layout for it
gds_use_operand_xbar := Layout with the cells merged in
gds_use_exec_cluster := Layout with the cells and both partitions merged in and the SRAMs empty cells

handoff_row = printf '%-38s %s\n' "$(1)" "$(2)" >> $@.new;

handoff_table = $(call handoff_row,$(1)/$(1).gds,$(gds_use_$(1))) \
    $(call handoff_row,$(1)/$(1).lef,Abstract for placement in the level above) \
    $(foreach corner,$(CORNERS),$(call handoff_row,$(1)/$(1).$(corner).lib,Timing view at the $(corner_name_$(corner)) corner for the level above)) \
    $(call handoff_row,$(1)/$(1).v,Gate-level netlist of the routed level without supply pins) \
    $(foreach corner,$(CORNERS),$(call handoff_row,$(1)/$(1).$(corner).spef,Parasitics of the routed wires at the $(corner_name_$(corner)) corner)) \
    $(foreach mode,$(HANDOFF_MODES),$(call handoff_row,$(1)/$(1).$(mode).sdc,Constraints of $(mode_name_$(mode)) as the final stage wrote them))

$(HANDOFF)/README.txt: $(foreach level,$(LEVELS),$(call handoff_files,$(level))) release.mk
	@printf '%s\n\n' "Hand-off set of the execution cluster, one folder for each level" > $@.new
	@$(call handoff_row,File,Use)
	@$(call handoff_row,----,---)
	@$(foreach level,$(LEVELS),$(call handoff_table,$(level)))
	@printf '\n%s\n%s\n' "The kit has one RC corner (rcx_patterns.rules), so the three SPEF files of a level hold the same" \
	    "extraction. The timing views are written without a driving cell at the ports." >> $@.new
	@mv $@.new $@

views: $(HANDOFF)/README.txt
	@cat $<
	@ls -l $(addprefix $(HANDOFF)/,$(LEVELS))

# Tables of the integration notes
# They read the whole sign-off runs under $(SIGNOFF_RESULTS), the partitions' abstracts and the scan shift
# check, and INTEGRATION_RUNS names those runs in the tables, for example "top run 47, slice run 38,
# crossbar run 14, commit bc36c99".
INTEGRATION_RUNS ?=

doc-integration:
	python3 scripts/integration_figures.py --label "$(INTEGRATION_RUNS)" --build $(BUILD) \
	    --signoff $(SIGNOFF_RESULTS) --checks $(CHECKS) --ir-limit $(IR_LIMIT_PCT) -o doc/integration_figures.rst
