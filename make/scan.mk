# Scan shift simulation of the gate-level netlist through every chain
# The placed netlist until the final one exists, then FINAL_V
SCAN_NETLIST ?= $(RUN_DIR)/3_place.v
SCAN_CHAINS ?= $(RUN_DIR)/3_place_scan_chains.txt
# Verilator builds in about 5 minutes and runs in a second, Icarus is four-state and takes about 11 minutes.
SCAN_SIMULATOR ?= verilator
SCAN_THREADS ?= 4
SCAN_DIR := build/scan
SCAN_NAME := $(basename $(notdir $(SCAN_NETLIST)))
SCAN_FLUSH := PYTHONDONTWRITEBYTECODE=1 python3 scripts/scan_flush.py --chains $(SCAN_CHAINS) \
  --simulator $(SCAN_SIMULATOR) --threads $(SCAN_THREADS)

.PHONY: check-scan check-scan-bad

check-scan: $(SCAN_NETLIST) $(SCAN_CHAINS)
	$(SCAN_FLUSH) --netlist $(SCAN_NETLIST) --out $(SCAN_DIR)/$(SCAN_NAME)/$(SCAN_SIMULATOR)

# The check must reject a copy in which chain 3 skips a stage and one flop of chain 5 has its scan enable tied low.
check-scan-bad: $(SCAN_NETLIST) $(SCAN_CHAINS)
	@mkdir -p $(SCAN_DIR)
	PYTHONDONTWRITEBYTECODE=1 python3 tests/break_scan.py --netlist $(SCAN_NETLIST) --out $(SCAN_DIR)/$(SCAN_NAME)_broken.v
	if $(SCAN_FLUSH) --netlist $(SCAN_DIR)/$(SCAN_NAME)_broken.v --out $(SCAN_DIR)/$(SCAN_NAME)_broken/$(SCAN_SIMULATOR) \
	  > $(SCAN_DIR)/$(SCAN_NAME)_broken.log 2>&1; then \
	  echo "scan_flush passed a broken netlist"; exit 1; fi
	cat $(SCAN_DIR)/$(SCAN_NAME)_broken.log
	grep -E '^FAIL chain 3 forks after ' $(SCAN_DIR)/$(SCAN_NAME)_broken.log
	grep -E '^FAIL chain 5 run 1: [0-9]+ of [0-9]+ cycles wrong' $(SCAN_DIR)/$(SCAN_NAME)_broken.log
	tail -n 1 $(SCAN_DIR)/$(SCAN_NAME)_broken.log | grep -E '^SCAN FAIL chain 3, chain 5 and 1 other problem$$'
	@echo "scan_flush rejects the broken netlist as it should"
