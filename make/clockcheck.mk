# Clock latency and skew at the port registers, and the hand-off views

CLOCK_ODB ?= $(RUN_DIR)/4_cts.odb
CLOCK_DIR := build/clockcheck
CLOCK_THREADS ?= 4
CLOCK_OPENROAD := QT_QPA_PLATFORM=offscreen timeout 1800 openroad -no_init -exit -threads $(CLOCK_THREADS)
CLOCK_SESSIONS := $(foreach mode,func shift,$(foreach corner,slow typical fast,$(mode)-$(corner)))

.PHONY: check-clock-ports check-clock-ports-bad

# One openroad session for each mode and corner, with its exit status kept for the summary
clock-ports-%:
	@mkdir -p $(CLOCK_DIR)
	@rm -f $(CLOCK_DIR)/$*.rc $(CLOCK_DIR)/$*.txt
	ODB=$(CLOCK_ODB) MODE=$(word 1,$(subst -, ,$*)) CORNER=$(word 2,$(subst -, ,$*)) \
	  SPEF=$(CLOCK_SPEF_$(word 2,$(subst -, ,$*))) REPORT=$(CLOCK_DIR)/$*.txt \
	  $(CLOCK_OPENROAD) scripts/check_clock_ports.tcl > $(CLOCK_DIR)/$*.log 2>&1; \
	status=$$?; \
	if grep -qE 'STA-[0-9]+\].*(not found|no valid objects)' $(CLOCK_DIR)/$*.log; then \
	  echo "FAIL cannot measure: the SDC or SPEF names objects that the database lacks" >> $(CLOCK_DIR)/$*.log; status=1; fi; \
	echo $$status > $(CLOCK_DIR)/$*.rc

check-clock-ports: $(addprefix clock-ports-,$(CLOCK_SESSIONS))
	@failed=0; \
	for session in $(CLOCK_SESSIONS); do \
	  if [ "$$(cat $(CLOCK_DIR)/$$session.rc 2>/dev/null)" != 0 ]; then failed=1; fi; \
	  cat $(CLOCK_DIR)/$$session.txt 2>/dev/null; \
	  grep -h '^FAIL' $(CLOCK_DIR)/$$session.log || true; \
	  if [ ! -s $(CLOCK_DIR)/$$session.txt ]; then echo "FAIL $$session: no figures, see $(CLOCK_DIR)/$$session.log"; fi; \
	done > $(CLOCK_DIR)/clock_ports.txt; \
	cat $(CLOCK_DIR)/clock_ports.txt; \
	if [ $$failed -ne 0 ]; then echo "check_clock_ports: missed, see $(CLOCK_DIR)/*.log"; exit 1; fi; \
	echo "check_clock_ports: every item met in func and shift at slow, typical and fast"

# Latency by level of the clock structure and the SRAM clocks' lead, on the final layout in func
.PHONY: clock-levels
clock-levels: $(RUN_DIR)/6_final.odb
	@mkdir -p build/clocklevels
	for corner in slow typical fast; do \
	  ODB=$(RUN_DIR)/6_final.odb SPEF=$(RUN_DIR)/6_final.spef CORNER=$$corner REPORT=build/clocklevels/$$corner.txt \
	    $(CLOCK_OPENROAD) scripts/clock_levels.tcl > build/clocklevels/$$corner.log 2>&1 || { tail -3 build/clocklevels/$$corner.log; exit 1; }; \
	done
	cat build/clocklevels/slow.txt build/clocklevels/typical.txt build/clocklevels/fast.txt

# The check must reject a copy in which delay cells hold back the clock of one port register.
check-clock-ports-bad:
	@mkdir -p $(CLOCK_DIR)
	ODB=$(CLOCK_ODB) BROKEN_ODB=$(CLOCK_DIR)/clock_ports_broken.odb BROKEN_NAME=$(CLOCK_DIR)/clock_ports_broken.txt \
	  $(CLOCK_OPENROAD) tests/break_clock_ports.tcl 2>&1 | tee $(CLOCK_DIR)/break_clock_ports.log; test $${PIPESTATUS[0]} -eq 0
	if ODB=$(CLOCK_DIR)/clock_ports_broken.odb MODE=func CORNER=slow REPORT=$(CLOCK_DIR)/bad.txt \
	  $(CLOCK_OPENROAD) scripts/check_clock_ports.tcl > $(CLOCK_DIR)/check_clock_ports_bad.log 2>&1; then \
	  echo "check_clock_ports passed a broken database"; exit 1; fi
	grep -F "FAIL clk func slow port registers near the mean: $$(cat $(CLOCK_DIR)/clock_ports_broken.txt) is" $(CLOCK_DIR)/check_clock_ports_bad.log
	@echo "check_clock_ports rejects the broken database as it should"

# Hand-off views: abstract, netlists, constraints per mode, parasitics and timing models per corner, layout
FINAL_ODB ?= $(RUN_DIR)/6_final.odb
FINAL_GDS ?= $(RUN_DIR)/6_final.gds
FINAL_SPEF_slow ?= $(RUN_DIR)/6_final_slow.spef
FINAL_SPEF_typical ?= $(RUN_DIR)/6_final_typical.spef
FINAL_SPEF_fast ?= $(RUN_DIR)/6_final_fast.spef
HANDOFF_DIR := build/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_OPENROAD := FINAL_ODB=$(FINAL_ODB) HANDOFF_DIR=$(HANDOFF_DIR) $(CLOCK_OPENROAD) flow/scripts/handoff.tcl

# A session fails on its exit status and on any name in the SDC or SPEF that the database lacks.
define handoff_session
$(2) $(HANDOFF_OPENROAD) > $(CLOCK_DIR)/handoff_$(1).log 2>&1 || { tail -5 $(CLOCK_DIR)/handoff_$(1).log; exit 1; }; \
	! grep -E 'STA-[0-9]+\].*(not found|no valid objects)' $(CLOCK_DIR)/handoff_$(1).log
endef

.PHONY: handoff
handoff:
	@test -s $(FINAL_ODB) || { echo "FAIL handoff: $(FINAL_ODB) does not exist"; exit 1; }
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR) $(CLOCK_DIR)
	@rm -f $(CLOCK_DIR)/spef_origin.txt
	$(foreach corner,$(HANDOFF_CORNERS),if [ -s $(FINAL_SPEF_$(corner)) ]; then \
	  cp $(FINAL_SPEF_$(corner)) $(HANDOFF_DIR)/evm_analyzer_$(corner).spef; \
	  echo "$(corner) copied from $(FINAL_SPEF_$(corner))" >> $(CLOCK_DIR)/spef_origin.txt; \
	else echo "$(corner) extracted with the kit's rule set" >> $(CLOCK_DIR)/spef_origin.txt; fi;)
	$(call handoff_session,views,HANDOFF_PART=views EXTRACT_CORNERS="$$(awk '$$2 == "extracted" {print $$1}' $(CLOCK_DIR)/spef_origin.txt)")
	$(call handoff_session,sdc_func,HANDOFF_PART=sdc MODE=func CORNER=slow)
	$(call handoff_session,sdc_shift,HANDOFF_PART=sdc MODE=shift CORNER=slow)
	$(call handoff_session,model_slow,HANDOFF_PART=model CORNER=slow MODEL_SDC=$(CLOCK_DIR)/func_model.sdc)
	$(call handoff_session,model_typical,HANDOFF_PART=model CORNER=typical MODEL_SDC=$(CLOCK_DIR)/func_model.sdc)
	$(call handoff_session,model_fast,HANDOFF_PART=model CORNER=fast MODEL_SDC=$(CLOCK_DIR)/func_model.sdc)
	@test -s $(FINAL_GDS) || { echo "FAIL handoff: $(FINAL_GDS) does not exist"; exit 1; }
	cp $(FINAL_GDS) $(HANDOFF_DIR)/evm_analyzer.gds
	@{ echo "Hand-off views of evm_analyzer from $(FINAL_ODB)"; \
	  echo; \
	  printf '%-32s %s\n' \
	    evm_analyzer.gds "layout, as the flow wrote it" \
	    evm_analyzer.lef "abstract of the block (pins, obstructions)" \
	    evm_analyzer.v "netlist for simulation and timing, without taps, fillers and decaps" \
	    evm_analyzer_physical.v "netlist with every cell and the supply pins, for layout against schematic" \
	    evm_analyzer_func.sdc "constraints of the functional mode on the built tree" \
	    evm_analyzer_shift.sdc "constraints of the scan shift mode on the built tree" \
	    $(foreach corner,$(HANDOFF_CORNERS),evm_analyzer_$(corner).spef "parasitics at the $(corner) corner, $$(awk '$$1 == "$(corner)" {$$1 = ""; print substr($$0, 2)}' $(CLOCK_DIR)/spef_origin.txt)") \
	    $(foreach corner,$(HANDOFF_CORNERS),evm_analyzer_$(corner).lib "timing model at the $(corner) corner, functional mode"); \
	} > $(HANDOFF_DIR)/MANIFEST.txt
	@missing=0; for file in $$(awk 'NR > 2 {print $$1}' $(HANDOFF_DIR)/MANIFEST.txt); do \
	  if [ ! -s $(HANDOFF_DIR)/$$file ]; then echo "FAIL handoff: $$file is missing or empty"; missing=1; fi; \
	done; \
	cat $(HANDOFF_DIR)/MANIFEST.txt; \
	ls -l $(HANDOFF_DIR); \
	exit $$missing
