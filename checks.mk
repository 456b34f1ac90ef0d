# The project's own checks beside sign-off: make checks, or one of them by its target

include tools/checks.mk

BUILD       ?= build
CHECKS      := $(BUILD)/checks
CHECK_RTL   ?= $(shell python3 -c 'import json; print(*json.load(open("design.json"))["files"])')
CHECK_LEVELS := lane_slice operand_xbar exec_cluster
# Sign-off results that the IR split, flat timing and clock checks read: each level's report, final
# netlist and parasitics
SIGNOFF_RESULTS ?= $(BUILD)/signoff
LIBERTY_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
LEVEL_LEFS   = $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(wildcard \
               $(BUILD)/lane_slice/abstract/lane_slice.lef $(BUILD)/operand_xbar/abstract/operand_xbar.lef)

# Each level is checked in the last stage of the flow that it has reached, unless CHECK_STAGE names one.
# The checks read what is built and never start the flow.
stages_built = $(foreach stage,$(or $(STAGES),detail),$(if $(wildcard $(BUILD)/$(1)/$(stage)/$(stage).def),$(stage)))
check_stage  = $(or $(CHECK_STAGE),$(lastword $(call stages_built,$(1))),none)
placed_def   = $(BUILD)/$(1)/$(call check_stage,$(1))/$(call check_stage,$(1)).def

# Figures of the specification
SLVT_LIMIT_PCT  := 28
IR_LIMIT_PCT    := 3
OUTLINE_ASPECT  := 4.5
# The neighbours fix the strip's height, and the width is that of the outline frozen with the RTL.
OUTLINE_HEIGHT_UM := 150
OUTLINE_WIDTH_UM  ?= 966.696

CHECK_NAMES := scan-shift reset-x latency latency-netlist floorplan slvt outline ir-split flat-timing clock

.PHONY: checks $(addprefix check-,$(CHECK_NAMES)) $(addprefix check-scan-shift-,$(CHECK_LEVELS)) \
        check-flat-timing-trial check-clock-trial check-latency-netlist doc-port-budgets

checks:
	@failed=0; for check in $(CHECK_NAMES); do \
	    $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-$$check || failed=$$((failed + 1)); \
	done; echo "checks: $$(( $(words $(CHECK_NAMES)) - failed )) passed, $$failed failed"; [ $$failed -eq 0 ]

# check_verdict: name, log, the bench's keyword. Passes only on a clean exit and the bench's PASS line.
define check_verdict
{ status=$$?; line=$$(grep -h "^$(3) \(PASS\|FAIL\)" $(2) | tail -1); \
  grep -h "^chain\|^unknown\|unknown [0-9]\|^u_slice" $(2) | head -24; \
  if [ -z "$$line" ]; then echo "$(1): FAIL cannot run, see $(2)"; tail -5 $(2); exit 1; fi; \
  echo "$(1): $${line#$(3) }$$( [ $$status -eq 0 ] || echo ", but the simulator exited $$status (see $(2))")"; \
  [ $$status -eq 0 ] && [ "$${line#$(3) PASS}" != "$$line" ]; }
endef

# Netlists of the placed levels
define write_netlist
mkdir -p $(dir $(2)) && NETLIST_DEF=$(1) NETLIST_LEFS="$(LEVEL_LEFS)" NETLIST_OUT=$(2) \
    openroad -exit -no_splash -threads 2 scripts/write_netlist.tcl > $(2).log 2>&1 || { tail -5 $(2).log; exit 1; }
endef

$(foreach level,$(CHECK_LEVELS),$(eval $(CHECKS)/$(level)/netlist.v: $(call placed_def,$(level)) ; \
    @$$(call write_netlist,$$<,$$@)))

# Scan shift
# scan_shift: level, its DEF, partitions as NAME=DEF, netlists, output folder
define scan_shift
@mkdir -p $(5)
@python3 scripts/cell_models.py --liberty $(LIBERTY_DIR) -o $(5)/cells.v $(4) > $(5)/cells.log || { cat $(5)/cells.log; exit 1; }
@python3 scripts/scan_chains.py --name $(1) --def $(2) $(addprefix --partition ,$(3)) -o $(5)/scan_shift_tb.sv \
    > $(5)/trace.log || { cat $(5)/trace.log; echo "scan-shift $(1): FAIL chains cannot be traced"; exit 1; }
@printf '%s\n' $(5)/cells.v tb/fakeram_256x128.sv $(4) $(5)/scan_shift_tb.sv > $(5)/files.f
@$(call run_check_simulation,$(5)/files.f,scan_shift_tb,$(5)/simulation.log); \
    $(call check_verdict,scan-shift $(1) ($(notdir $(2))),$(5)/simulation.log,SCAN)
endef

partition_defs := $(foreach level,lane_slice operand_xbar,$(level)=$(call placed_def,$(level)))

check-scan-shift-lane_slice: $(CHECKS)/lane_slice/netlist.v
	$(call scan_shift,lane_slice,$(call placed_def,lane_slice),,$^,$(CHECKS)/lane_slice/scan)

check-scan-shift-operand_xbar: $(CHECKS)/operand_xbar/netlist.v
	$(call scan_shift,operand_xbar,$(call placed_def,operand_xbar),,$^,$(CHECKS)/operand_xbar/scan)

check-scan-shift-exec_cluster: $(foreach level,$(CHECK_LEVELS),$(CHECKS)/$(level)/netlist.v)
	$(call scan_shift,exec_cluster,$(call placed_def,exec_cluster),$(partition_defs),$^,$(CHECKS)/exec_cluster/scan)

check-scan-shift:
	@failed=0; for level in $(CHECK_LEVELS); do \
	    $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-scan-shift-$$level || failed=$$((failed + 1)); \
	done; [ $$failed -eq 0 ]

# Four-state reset and broadcast latency, on the RTL
# rtl_simulation: name, bench, top module, output folder, RTL files, keyword
define rtl_simulation
@mkdir -p $(4)
@python3 scripts/cell_models.py --liberty $(LIBERTY_DIR) -o $(4)/cells.v rtl/clock_gate.sv > $(4)/cells.log
@printf '%s\n' $(4)/cells.v tb/fakeram_256x128.sv $(5) $(2) > $(4)/files.f
@$(call run_check_simulation,$(4)/files.f,$(3),$(4)/simulation.log); \
    $(call check_verdict,$(1),$(4)/simulation.log,$(6))
endef

check-reset-x:
	$(call rtl_simulation,reset-x,tests/own/reset_x_tb.sv,reset_x_tb,$(CHECKS)/reset_x,$(CHECK_RTL),RESET)

# Broadcast latency and the four-tile MMA, on the RTL or on the routed netlists of all three levels
LATENCY_NETLISTS ?= $(foreach level,$(CHECK_LEVELS),$(BUILD)/$(level)/final/$(level).v)
LATENCY_PLUSARGS ?=

# latency_simulation: name, output folder, design files, file list lines ahead of them
define latency_simulation
@mkdir -p $(2)
@python3 scripts/cell_models.py --liberty $(LIBERTY_DIR) -o $(2)/cells.v $(3) > $(2)/cells.log || { cat $(2)/cells.log; exit 1; }
@printf '%s\n' $(4) $(LATENCY_PLUSARGS) $(2)/cells.v tb/fakeram_256x128.sv $(3) tests/own/latency_tb.sv > $(2)/files.f
@$(call run_check_simulation,$(2)/files.f,latency_tb,$(2)/simulation.log); \
    status=$$?; grep -h "^mma" $(2)/simulation.log; (exit $$status); \
    $(call check_verdict,$(1),$(2)/simulation.log,LATENCY)
endef

check-latency:
	$(call latency_simulation,latency,$(CHECKS)/latency,$(CHECK_RTL))

check-latency-netlist:
	@$(if $(LATENCY_NETLISTS),,echo "latency-netlist: FAIL cannot run, LATENCY_NETLISTS names no netlist"; exit 1)
	@for netlist in $(LATENCY_NETLISTS); do [ -f $$netlist ] && continue; \
	    echo "latency-netlist: FAIL cannot run, $$netlist is missing"; exit 1; done
	$(call latency_simulation,latency-netlist,$(CHECKS)/latency_netlist,$(LATENCY_NETLISTS),+define+NETLIST)

# Floorplan and scan rules of every routed level, on its final DEF with its wires
# The macro LEFs are the Makefile's macro_lef_LEVEL, as for check-floorplan-LEVEL.
# floorplan_rules: level, DEF, log
define floorplan_rules
{ if [ -f $(2) ]; then python3 scripts/check_floorplan.py $(1) $(2) --routed $(addprefix --lef ,$(macro_lef_$(1))) > $(3) 2>&1; \
  else echo "$(2) is missing" > $(3); false; fi; \
  status=$$?; grep "^FAIL" $(3); last=$$(tail -1 $(3)); \
  if [ $$status -eq 0 ] && [ "$$last" = "0 failed" ]; then echo "floorplan $(1) ($(notdir $(2))): PASS"; \
  else echo "floorplan $(1) ($(notdir $(2))): FAIL $$last, see $(3)"; false; fi; }
endef

check-floorplan:
	@mkdir -p $(CHECKS)/floorplan
	@failed=0; $(foreach level,$(CHECK_LEVELS),$(call floorplan_rules,$(level),$(BUILD)/$(level)/final/final.def,$(CHECKS)/floorplan/$(level).log) || failed=$$((failed + 1));) \
	    [ $$failed -eq 0 ]

# SLVT share of every level, synthesized and placed
check-slvt:
	@python3 scripts/vt_share.py --limit $(SLVT_LIMIT_PCT) \
	    $(foreach level,$(CHECK_LEVELS),$(level)/synthesized=$(BUILD)/$(level)/synth/netlist.v \
	    $(level)/$(call check_stage,$(level))=$(call placed_def,$(level)))

# Outline of the top
check-outline:
	@python3 scripts/outline.py $(call placed_def,exec_cluster) --aspect $(OUTLINE_ASPECT) \
	    --height $(OUTLINE_HEIGHT_UM) $(if $(OUTLINE_WIDTH_UM),--width $(OUTLINE_WIDTH_UM))

# IR drop of the top and its worst partition together
check-ir-split:
	@python3 scripts/ir_split.py --limit $(IR_LIMIT_PCT) --top $(SIGNOFF_RESULTS)/exec_cluster/report.json \
	    $(foreach level,lane_slice operand_xbar,--partition $(SIGNOFF_RESULTS)/$(level)/report.json)

# Flat timing and clock arrival across both levels, from the sign-off runs' netlists and parasitics.
# The trials time the placed netlists without parasitics, to try the scripts before any routing.
check-flat-timing:
	@python3 scripts/flat_timing.py --signoff $(SIGNOFF_RESULTS) --out $(CHECKS)/flat/final --ports

# Port budget table of the partitions in the integration notes, from their constraints and the worst slack
# through each copy's ports that check-flat-timing writes. PORT_BUDGETS_LABEL names the runs and commit
# that the flat timing read.
doc-port-budgets:
	@python3 scripts/port_budgets.py --flat $(CHECKS)/flat/final --constraints constraints \
	    --label "$(PORT_BUDGETS_LABEL)" -o doc/port_budgets.rst

check-clock:
	@python3 scripts/flat_timing.py --signoff $(SIGNOFF_RESULTS) --out $(CHECKS)/clock/final --clocks

check-flat-timing-trial: $(foreach level,$(CHECK_LEVELS),$(CHECKS)/$(level)/netlist.v)
	@python3 scripts/flat_timing.py --checks $(CHECKS) --out $(CHECKS)/flat/trial --trial

check-clock-trial: $(foreach level,$(CHECK_LEVELS),$(CHECKS)/$(level)/netlist.v)
	@python3 scripts/flat_timing.py --checks $(CHECKS) --out $(CHECKS)/clock/trial --trial --clocks

include tests/own/own.mk
