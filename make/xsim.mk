# Four-state reset run in Icarus on the RTL and on a gate netlist
.PHONY: check-reset-x check-reset-x-bad

XSIM_NETLIST ?= $(RUN_DIR)/3_place.v

# Both runs go ahead even when the first fails, so that one call reports both.
check-reset-x:
	scripts/check_reset_x.sh rtl; rtl=$$?; \
	scripts/check_reset_x.sh netlist $(XSIM_NETLIST); netlist=$$?; \
	test $$rtl -eq 0 -a $$netlist -eq 0

# The check must reject an RTL copy in which the register behind report_valid has no reset.
check-reset-x-bad:
	@mkdir -p build/xsim
	if scripts/check_reset_x.sh broken > build/xsim/check_reset_x_bad.log 2>&1; then \
	  cat build/xsim/check_reset_x_bad.log; echo "check_reset_x passed a copy without the report_valid reset"; exit 1; fi
	cat build/xsim/check_reset_x_bad.log
	grep -E '^XSIM X report_valid at [0-9.]+ ns$$' build/xsim/check_reset_x_bad.log
	grep -E '^XSIM FAIL( .*)? report_valid( |$$)' build/xsim/check_reset_x_bad.log
	@echo "check_reset_x rejects the copy without the report_valid reset as it should"
