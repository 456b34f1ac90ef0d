# Each of the project's own checks on an input where it must fail: make checks-selftest

BAD := $(CHECKS)/bad

$(BAD)/inputs.txt: tests/own/bad_inputs.py $(call placed_def,operand_xbar) $(BUILD)/operand_xbar/detail/detail.def
	@mkdir -p $(BAD)
	@python3 tests/own/bad_inputs.py --out $(BAD) --crossbar-def $(call placed_def,operand_xbar) \
	    --placed-def $(BUILD)/operand_xbar/detail/detail.def > $@

$(BAD)/operand_xbar/netlist.v: $(BAD)/inputs.txt
	@$(call write_netlist,$(BAD)/operand_xbar.def,$@)

selftest-scan-shift: $(BAD)/operand_xbar/netlist.v
	$(call scan_shift,operand_xbar,$(BAD)/operand_xbar.def,,$<,$(BAD)/scan)

selftest-reset-x: $(BAD)/inputs.txt
	$(call rtl_simulation,reset-x,tests/own/reset_x_tb.sv,reset_x_tb,$(BAD)/reset_x,$(patsubst rtl/%,$(BAD)/rtl_reset/%,$(CHECK_RTL)),RESET)

selftest-latency: $(BAD)/inputs.txt
	$(call latency_simulation,latency,$(BAD)/latency,$(patsubst rtl/%,$(BAD)/rtl_latency/%,$(CHECK_RTL)))

selftest-floorplan: $(BAD)/inputs.txt
	@python3 scripts/check_floorplan.py operand_xbar $(BAD)/operand_xbar_pins.def

selftest-slvt: $(BAD)/inputs.txt
	@python3 scripts/vt_share.py --limit $(SLVT_LIMIT_PCT) bad=$(BAD)/slvt.v

selftest-outline: $(BAD)/inputs.txt
	@python3 scripts/outline.py $(BAD)/outline.def --aspect $(OUTLINE_ASPECT) --height $(OUTLINE_HEIGHT_UM)

selftest-ir-split: $(BAD)/inputs.txt
	@python3 scripts/ir_split.py --limit $(IR_LIMIT_PCT) --top $(BAD)/signoff/exec_cluster/report.json \
	    $(foreach level,lane_slice operand_xbar,--partition $(BAD)/signoff/$(level)/report.json)

selftest-ndr-held: $(BAD)/inputs.txt
	@python3 scripts/ndr_held.py $(BAD)/ndr_held.def crossing_spaced M6 M7

# Flat timing and clock arrival, on the sign-off runs' netlists and parasitics: the functional clock at
# 400 ps, and slice 1's clock branch behind a delay cell
$(BAD)/flat/inputs.txt: tests/own/bad_inputs.py $(SIGNOFF_RESULTS)/exec_cluster/layout/final.v
	@mkdir -p $(@D)
	@python3 tests/own/bad_inputs.py --out $(@D) --crossbar-def $(call placed_def,operand_xbar) \
	    --top-netlist $(SIGNOFF_RESULTS)/exec_cluster/layout/final.v > $@

selftest-flat-timing: $(BAD)/flat/inputs.txt
	@python3 scripts/flat_timing.py --signoff $(SIGNOFF_RESULTS) --constraints $(BAD)/flat/constraints \
	    --out $(BAD)/flat/timing

selftest-clock: $(BAD)/flat/inputs.txt
	@python3 scripts/flat_timing.py --signoff $(SIGNOFF_RESULTS) --netlist exec_cluster=$(BAD)/flat/exec_cluster.v \
	    --out $(BAD)/flat/clock --clocks

# Port budget table on the flat timing's ports.txt with the last field of one line cut off
selftest-port-budgets:
	@rm -rf $(BAD)/ports
	@for session in func_SS func_FF shift_SS shift_FF; do \
	    mkdir -p $(BAD)/ports/$$session && cp $(CHECKS)/flat/final/$$session/ports.txt $(BAD)/ports/$$session/; \
	done
	@sed -i '1s/ [^ ]*$$//' $(BAD)/ports/func_SS/ports.txt
	@python3 scripts/port_budgets.py --flat $(BAD)/ports --label "bad input" -o $(BAD)/ports/port_budgets.rst

SELFTESTS := scan-shift reset-x latency floorplan slvt outline ir-split flat-timing clock port-budgets ndr-held

.PHONY: checks-selftest $(addprefix selftest-,$(SELFTESTS))
checks-selftest:
	@failed=0; for check in $(SELFTESTS); do \
	    if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory selftest-$$check; then \
	        echo "selftest: $$check passed a bad input"; failed=$$((failed + 1)); \
	    else echo "selftest: $$check failed, as it must"; fi; \
	done; echo "selftest: $$(( $(words $(SELFTESTS)) - failed )) passed, $$failed failed"; [ $$failed -eq 0 ]
