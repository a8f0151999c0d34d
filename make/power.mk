# Idle and quarter-load power as shares of full load, from gate-level activity of the power run

# The placed views until the final ones exist; then FINAL_V, FINAL_ODB and FINAL_SPEF_typical.
POWER_NETLIST ?= $(RUN_DIR)/3_place.v
POWER_ODB ?= $(RUN_DIR)/3_place.odb
POWER_SPEF ?=
POWER_DIR := build/power
POWER_RATIOS := python3 scripts/power_ratios.py --netlist $(POWER_NETLIST) --odb $(POWER_ODB) \
  --spef "$(POWER_SPEF)" --out $(POWER_DIR) --threads $(THREADS)

.PHONY: check-power-ratios check-power-ratios-bad

check-power-ratios:
	@mkdir -p $(POWER_DIR)
	$(POWER_RATIOS) 2>&1 | tee $(POWER_DIR)/check_power_ratios.log; test $${PIPESTATUS[0]} -eq 0

# The check must reject an idle window that is the full-load window again.
check-power-ratios-bad:
	@mkdir -p $(POWER_DIR)
	if $(POWER_RATIOS) --idle-as full --name power_ratios_bad > $(POWER_DIR)/check_power_ratios_bad.log 2>&1; then \
	  cat $(POWER_DIR)/check_power_ratios_bad.log; echo "check_power_ratios passed an idle window at full load"; exit 1; fi
	cat $(POWER_DIR)/check_power_ratios_bad.log
	grep -E '^FAIL idle power: 100\.0% of full load, above 15%$$' $(POWER_DIR)/check_power_ratios_bad.log
	@echo "check_power_ratios rejects an idle window at full load as it should"
