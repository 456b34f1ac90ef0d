# Each of the project's own checks on an input where it must fail: make checks-selftest

BAD := $(CHECKS)/bad

$(BAD)/inputs.txt: tests/own/bad_inputs.py $(call placed_def,operand_xbar)
	@mkdir -p $(BAD)
	@python3 tests/own/bad_inputs.py --out $(BAD) --crossbar-def $(call placed_def,operand_xbar) > $@

$(BAD)/operand_xbar/netlist.v: $(BAD)/inputs.txt
	@$(call write_netlist,$(BAD)/operand_xbar.def,$@)

selftest-scan-shift: $(BAD)/operand_xbar/netlist.v
	$(call scan_shift,operand_xbar,$(BAD)/operand_xbar.def,,$<,$(BAD)/scan)

selftest-reset-x: $(BAD)/inputs.txt
	$(call rtl_simulation,reset-x,tests/own/reset_x_tb.sv,reset_x_tb,$(BAD)/reset_x,$(patsubst rtl/%,$(BAD)/rtl_reset/%,$(CHECK_RTL)),RESET)

selftest-latency: $(BAD)/inputs.txt
	$(call rtl_simulation,latency,tests/own/latency_tb.sv,latency_tb,$(BAD)/latency,$(patsubst rtl/%,$(BAD)/rtl_latency/%,$(CHECK_RTL)),LATENCY)

selftest-slvt: $(BAD)/inputs.txt
	@python3 scripts/vt_share.py --limit $(SLVT_LIMIT_PCT) bad=$(BAD)/slvt.v

selftest-outline: $(BAD)/inputs.txt
	@python3 scripts/outline.py $(BAD)/outline.def --aspect $(OUTLINE_ASPECT) --height $(OUTLINE_HEIGHT_UM)

selftest-ir-split: $(BAD)/inputs.txt
	@python3 scripts/ir_split.py --limit $(IR_LIMIT_PCT) --top $(BAD)/signoff/exec_cluster/report.json \
	    $(foreach level,lane_slice operand_xbar,--partition $(BAD)/signoff/$(level)/report.json)

SELFTESTS := scan-shift reset-x latency slvt outline ir-split

.PHONY: checks-selftest $(addprefix selftest-,$(SELFTESTS))
checks-selftest:
	@failed=0; for check in $(SELFTESTS); do \
	    if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory selftest-$$check; then \
	        echo "selftest: $$check passed a bad input"; failed=$$((failed + 1)); \
	    else echo "selftest: $$check failed, as it must"; fi; \
	done; echo "selftest: $$(( $(words $(SELFTESTS)) - failed )) passed, $$failed failed"; [ $$failed -eq 0 ]
