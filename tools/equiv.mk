# Equivalence of each level's netlist with its RTL: make equiv-LEVEL

EQUIV_CHECKER   := eqcheck
EQUIV_REFERENCE := gatesyn ref

EQUIV_STAGE        ?= $(or $(lastword $(STAGES)),detail)
EQUIV_NETLIST      ?=
EQUIV_RTL          ?= $(or $(RTL),$(shell python3 -c 'import json; print(*json.load(open("design.json"))["files"])'))
EQUIV_SCAN_OUTPUTS ?= scan_out
EQUIV_CONSTANTS    ?= scan_en=0
EQUIV_GOLDEN_X     ?= free
EQUIV_WALL_S       ?= 3600
EQUIV_RSS_GB       ?= 24

# eqcheck refuses a path through a symbolic link, and build/ may be one.
EQUIV_ROOT = $(shell realpath -m $(or $(BUILD),build))/eq

# Slow-corner libraries
EQUIV_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBERTY = $(foreach vt,LVT RVT SLVT,\
    $(EQUIV_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(EQUIV_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(EQUIV_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(EQUIV_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
    $(EQUIV_LIB_DIR)/fakeram_256x128.lib

# The netlist checked is EQUIV_NETLIST where given, or else the one written from the database of
# the last layout stage. The partitions under the top stay black boxes and are compared at their pins.
# Scan outputs are taken off both sides, because the stitched chains drive them in the netlist alone.
equiv-%:
	@rm -rf $(EQUIV_ROOT)/$*/in $(EQUIV_ROOT)/$*/out
	@mkdir -p $(EQUIV_ROOT)/$*/in $(EQUIV_ROOT)/$*/out

	@$(if $(EQUIV_NETLIST),,EQUIV_DB=$(BUILD)/$*/$(EQUIV_STAGE)/$(EQUIV_STAGE).odb EQUIV_VERILOG=$(EQUIV_ROOT)/$*/layout.v \
	    $(PNR) tools/equiv_netlist.tcl > $(EQUIV_ROOT)/$*/netlist.log 2>&1 || { tail -5 $(EQUIV_ROOT)/$*/netlist.log; exit 1; })

	@$(EQUIV_REFERENCE) --top $* $(addprefix --lib ,$(EQUIV_LIBERTY)) $(addprefix --blackbox ,$(black_boxes_$*)) \
	    $(addprefix --remove-port ,$(EQUIV_SCAN_OUTPUTS)) --threads $(THREADS) \
	    --findings $(EQUIV_ROOT)/$*/in/findings.txt -o $(EQUIV_ROOT)/$*/in/ref.v $(EQUIV_RTL) \
	    > $(EQUIV_ROOT)/$*/ref.log 2>&1 || { tail -20 $(EQUIV_ROOT)/$*/ref.log; exit 1; }

	@python3 tools/equiv.py netlist --top $* $(addprefix --remove-port ,$(EQUIV_SCAN_OUTPUTS)) \
	    -o $(EQUIV_ROOT)/$*/in/net.v $(or $(EQUIV_NETLIST),$(EQUIV_ROOT)/$*/layout.v)

	@cd $(EQUIV_ROOT)/$* && python3 $(CURDIR)/tools/equiv.py job --top $* --design $(CURDIR)/design.json \
	    --reference in/ref.v --netlist in/net.v --findings in/findings.txt --liberty $(EQUIV_LIBERTY) \
	    $(addprefix --constant ,$(EQUIV_CONSTANTS)) --golden-x $(EQUIV_GOLDEN_X) \
	    --threads $(THREADS) --wall $(EQUIV_WALL_S) --memory $(EQUIV_RSS_GB) -o job.yaml

	@cd $(EQUIV_ROOT)/$* && start=$$(date +%s) && \
	{ $(EQUIV_CHECKER) --config job.yaml > out/eqcheck.out 2>&1; status=$$?; } && \
	verdict=$$(grep -m1 -o 'Verdict: .*' out/eqcheck.out || tail -3 out/eqcheck.out) && \
	echo "$* exit $$status in $$(( $$(date +%s) - start )) s: $$verdict" | tee out/result.txt && \
	{ [ $$status -eq 0 ] || grep -m8 -o 'Found difference.*\|diagnosis: .*' out/eqcheck.out; exit $$status; }

.PHONY: equiv
equiv:
	@$(MAKE) --no-print-directory $(addprefix equiv-,$(LEVELS))
