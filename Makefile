# Execution cluster: synthesis and layout of every level

include tools/tools.mk

export FLOW_HOME ?= /opt/orfs/flow

BUILD      := build
PARTITIONS := lane_slice operand_xbar
LEVELS     := $(PARTITIONS) exec_cluster
STAGES     := floorplan grid scan place stitch repair detail clock global route final
CORNERS    := SS TT FF

RTL_DIR ?= rtl
RTL      = $(sort $(wildcard $(RTL_DIR)/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))

black_boxes_exec_cluster := $(PARTITIONS)
macro_lef_lane_slice     := $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef
macro_lef_exec_cluster   := $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/abstract/$(p).lef)
abstracts_exec_cluster   := $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/abstract/$(p).lef \
                            $(foreach corner,$(CORNERS),$(BUILD)/$(p)/abstract/$(p).$(corner).lib))

.PHONY: all-place FORCE
all-place: $(foreach level,$(LEVELS),place-$(level))

# Content stamps
# A stamp is rewritten only when the contents of its inputs, or the words given, change, so a stage
# reruns only then.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "$(1)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Synthesis
define synthesis_rules
$(BUILD)/$(1)/synth/inputs.sha: $$(RTL) constraints/$(1).func.sdc tools/synth.tcl FORCE
	$$(call stamp,$(SYNTH_EFFORT) $$(black_boxes_$(1)))

$(BUILD)/$(1)/synth/netlist.v: $(BUILD)/$(1)/synth/inputs.sha
	$$(call run_synthesis,$(1),$$(RTL),constraints/$(1).func.sdc,$$(@D),$$(black_boxes_$(1)))

.PHONY: synth-$(1)
synth-$(1): $(BUILD)/$(1)/synth/netlist.v
	@cat $(BUILD)/$(1)/synth/results.rpt $(BUILD)/$(1)/synth/vt.rpt
endef

# Layout stages, each from the result of the one before
define stage_rules
$(BUILD)/$(1)/$(2)/inputs.sha: $(3) flow/setup.tcl $(LAYOUT_HOOKS) flow/$(2).tcl flow/$(1).tcl constraints/$(1).func.sdc $(4) $(stage_files_$(2)) $(if $(stage_env_$(2)),constraints/$(1).shift.sdc) FORCE
	$$(call stamp)

$(BUILD)/$(1)/$(2)/$(2).odb: $(BUILD)/$(1)/$(2)/inputs.sha
	$$(call $(if $(filter route,$(2)),run_routing,run_layout),$(1),$(2),$(3),$$(@D),$(stage_env_$(2)))
endef

# Behind the clock tree every stage times both corners, and those that repair hold both modes.
after_tree      := CORNERS="SS FF"
stage_env_clock  := $(after_tree) MODES="func shift"
stage_env_global := $(after_tree) MODES="func shift"
stage_env_route  := $(after_tree) MODES="func shift"
stage_env_final  := $(after_tree) MODES="func shift" FINAL_HOOKS=$(FINAL_HOOKS) SLEW_JUDGE="$(SLEW_JUDGE)"
stage_files_clock  := flow/report.tcl
stage_files_global := flow/report.tcl
stage_files_final  := flow/report.tcl flow/slew_judge.tcl scripts/ndr_held.py $(FINAL_HOOKS)

previous_grid   := floorplan
previous_scan   := grid
previous_place  := scan
previous_stitch := place
previous_repair := stitch
previous_detail := repair
previous_clock  := detail
previous_global := clock
previous_route  := global
previous_final  := route

# stage_input: level, stage
stage_input = $(if $(previous_$(2)),$(BUILD)/$(1)/$(previous_$(2))/$(previous_$(2)).odb,$(BUILD)/$(1)/synth/netlist.v)

define level_rules
$(call synthesis_rules,$(1))

runs/$(1)/placed.png: $(BUILD)/$(1)/detail/detail.odb
	@mkdir -p $$(@D)
	LEVEL=$(1) PICTURE_DEF=$(BUILD)/$(1)/detail/detail.def PICTURE=$$@ $(VIEWER) flow/picture.tcl > $(BUILD)/$(1)/detail/picture.log 2>&1

# Global routing of the placed level, for its congestion
$(BUILD)/$(1)/congestion/inputs.sha: $(BUILD)/$(1)/detail/detail.odb flow/setup.tcl $(LAYOUT_HOOKS) flow/congestion.tcl flow/$(1).tcl FORCE
	$$(call stamp)

$(BUILD)/$(1)/congestion/congestion.rpt: $(BUILD)/$(1)/congestion/inputs.sha
	$$(call run_layout,$(1),congestion,$(BUILD)/$(1)/detail/detail.odb,$$(@D))

.PHONY: congestion-$(1)
congestion-$(1): $(BUILD)/$(1)/congestion/congestion.rpt
	@grep -A9 "Final congestion" $(BUILD)/$(1)/congestion/congestion.log

.PHONY: check-floorplan-$(1)
check-floorplan-$(1): $(BUILD)/$(1)/detail/detail.odb
	python3 scripts/check_floorplan.py $(1) $(BUILD)/$(1)/detail/detail.def $$(addprefix --lef ,$$(macro_lef_$(1)))

.PHONY: floorplan-$(1) place-$(1)
floorplan-$(1): $(BUILD)/$(1)/floorplan/floorplan.odb
place-$(1): $(BUILD)/$(1)/detail/detail.odb runs/$(1)/placed.png
	@cat $(BUILD)/$(1)/detail/wns.rpt $(BUILD)/$(1)/detail/tns.rpt $(BUILD)/$(1)/detail/area.rpt
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))
# Every stage of the top times the partitions by their views, so each depends on them.
$(foreach level,$(LEVELS),$(foreach stage,$(STAGES),$(eval $(call stage_rules,$(level),$(stage),$(call stage_input,$(level),$(stage)),$(abstracts_$(level))))))

# Partition abstracts for the top, from the routed partition: the LEF and one timing view a corner, each
# in a session of its own. A view serves both modes, so it is written from the functional constraints
# less the lines that VIEW_SDC_DROP matches: the driving cell at the ports, which would count into every
# arc, and scan_en's case analysis and the scan ports' false paths, which would leave scan_en without
# arcs and scan_in without a setup check. The level above sets the mode on scan_en itself.
VIEW_SDC_DROP := -e set_driving_cell -e 'set_case_analysis .*scan_en' -e 'set_false_path .*scan_'

define abstract_rules
$(BUILD)/$(1)/abstract/inputs.sha: $(BUILD)/$(1)/final/final.odb flow/setup.tcl $(LAYOUT_HOOKS) flow/abstract.tcl flow/$(1).tcl constraints/$(1).func.sdc FORCE
	$$(call stamp,$(VIEW_SDC_DROP))

$(BUILD)/$(1)/abstract/$(1).lef: $(BUILD)/$(1)/abstract/inputs.sha
	grep -v $(VIEW_SDC_DROP) constraints/$(1).func.sdc > $$(@D)/view.sdc
	$$(call run_layout,$(1),abstract,$(BUILD)/$(1)/final/final.odb,$$(@D),VIEW=lef SDC=$$(@D)/view.sdc,lef)
	$$(foreach corner,$(CORNERS),$$(call run_layout,$(1),abstract,$(BUILD)/$(1)/final/final.odb,$$(@D),VIEW=lib CORNER=$$(corner) SDC=$$(@D)/view.sdc,$$(corner)) && ) true

.PHONY: abstract-$(1)
abstract-$(1): $(BUILD)/$(1)/abstract/$(1).lef

$(foreach corner,$(CORNERS),$(BUILD)/$(1)/abstract/$(1).$(corner).lib): $(BUILD)/$(1)/abstract/$(1).lef ;
endef

$(foreach partition,$(PARTITIONS),$(eval $(call abstract_rules,$(partition))))

# Routed levels: the final database, netlist, parasitics and constraints, the GDS and the pictures
KLAYOUT_TECH := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
CELL_LEF     := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS     := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
gds_blocks_exec_cluster := $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/final/$(p).gds)
PYTHON_EXE ?= python3

define routed_rules
$(BUILD)/$(1)/final/$(1).gds: $(BUILD)/$(1)/final/final.odb flow/gds.py $(gds_blocks_$(1))
	$(PYTHON_EXE) flow/gds.py $(BUILD)/$(1)/final/final.def $$@ --tech $(KLAYOUT_TECH) \
	    $$(addprefix --lef ,$(CELL_LEF) $(macro_lef_$(1))) $$(addprefix --cells ,$(CELL_GDS) $(gds_blocks_$(1))) \
	    --empty fakeram_256x128 > $(BUILD)/$(1)/final/gds.log 2>&1

runs/$(1)/congestion.png: $(BUILD)/$(1)/global/global.odb flow/congestion_map.py
	@mkdir -p $$(@D)
	python3 flow/congestion_map.py $(BUILD)/$(1)/global/global.def $(BUILD)/$(1)/global/congestion.rpt $$@ \
	    $$(addprefix --lef ,$(macro_lef_$(1)))

runs/$(1)/routed.png: $(BUILD)/$(1)/final/final.odb flow/picture.tcl
	@mkdir -p $$(@D)
	LEVEL=$(1) PICTURE_DEF=$(BUILD)/$(1)/final/final.def PICTURE=$$@ $(VIEWER) flow/picture.tcl > $(BUILD)/$(1)/final/picture.log 2>&1

.PHONY: route-$(1) gds-$(1) check-flow-$(1)
route-$(1): $(BUILD)/$(1)/final/final.odb runs/$(1)/congestion.png runs/$(1)/routed.png
	@cat $(BUILD)/$(1)/final/scenes.rpt $(BUILD)/$(1)/final/area.rpt

gds-$(1): $(BUILD)/$(1)/final/$(1).gds

check-flow-$(1): $(BUILD)/$(1)/final/final.odb
	python3 scripts/check_flow.py $(1) $(BUILD)/$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call routed_rules,$(level))))

# Equivalence of each level's last netlist with the RTL
include tools/equiv.mk

# Continuous integration
include ci.mk

# Reference model and testbench
include tests/bench.mk

include release.mk
