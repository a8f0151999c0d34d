# Comparison of the hand-off views with the final layout and its sign-off

HANDOFF_VIEWS ?= $(HANDOFF_DIR)
HANDOFF_SIGNOFF ?= build/signoff/evm_analyzer
HANDOFF_CORNERS_COMPARED ?= SS TT FF
COMPARE_DIR := build/handoff_compare
COMPARE_OPENROAD := $(CLOCK_OPENROAD)

.PHONY: compare-views compare-lef compare-lef-bad compare-liberty compare-liberty-bad compare-copies compare-copies-bad

compare-views: compare-lef compare-lef-bad compare-liberty compare-liberty-bad compare-copies compare-copies-bad

# LEF abstract against the block terminals, outline and layers of the final database
compare-lef:
	@mkdir -p $(COMPARE_DIR)
	ODB=$(FINAL_ODB) LEF=$(HANDOFF_VIEWS)/evm_analyzer.lef $(COMPARE_OPENROAD) scripts/compare_lef.tcl 2>&1 | tee $(COMPARE_DIR)/lef.txt; \
	  test $${PIPESTATUS[0]} -eq 0

# The comparison must reject a copy with tone_valid moved 1 um along its edge and no M7 obstruction.
compare-lef-bad:
	@mkdir -p $(COMPARE_DIR)
	python3 tests/break_views.py --lef $(HANDOFF_VIEWS)/evm_analyzer.lef --out $(COMPARE_DIR)/broken.lef
	if ODB=$(FINAL_ODB) LEF=$(COMPARE_DIR)/broken.lef $(COMPARE_OPENROAD) scripts/compare_lef.tcl > $(COMPARE_DIR)/lef_bad.txt 2>&1; then \
	  echo "compare_lef passed a broken abstract"; exit 1; fi
	grep -E '^FAIL pins by layer and rectangle: .* 2 without a twin \(0 on another layer\), worst 1\.000 um at tone_valid on M[0-9]' $(COMPARE_DIR)/lef_bad.txt
	grep -E '^FAIL obstructions: .*M7 has no obstruction' $(COMPARE_DIR)/lef_bad.txt
	@echo "compare_lef rejects the broken abstract as it should"

# Timing models against the sign-off timing of the same layout, one session for all corners
COMPARE_LIBERTY = ODB=$(FINAL_ODB) SIGNOFF_DIR=$(HANDOFF_SIGNOFF) SDC=flow/constraints/func.sdc $(COMPARE_OPENROAD) scripts/compare_liberty.tcl
compare-liberty:
	@mkdir -p $(COMPARE_DIR)
	MODEL_DIR=$(HANDOFF_VIEWS) CORNERS="$(HANDOFF_CORNERS_COMPARED)" $(COMPARE_LIBERTY) 2>&1 | tee $(COMPARE_DIR)/liberty.txt; \
	  test $${PIPESTATUS[0]} -eq 0
	@grep -vE '^\[WARNING STA-1111\]' $(COMPARE_DIR)/liberty.txt > $(COMPARE_DIR)/liberty_table.txt

# The comparison must reject a slow model in which tone_valid has lost its setup arc to a line no writer produces.
compare-liberty-bad:
	@mkdir -p $(COMPARE_DIR)/broken_model
	python3 tests/break_views.py --model $(HANDOFF_VIEWS)/evm_analyzer_slow.lib --out $(COMPARE_DIR)/broken_model/evm_analyzer_slow.lib
	if MODEL_DIR=$(COMPARE_DIR)/broken_model CORNERS=SS $(COMPARE_LIBERTY) > $(COMPARE_DIR)/liberty_bad.txt 2>&1; then \
	  echo "compare_liberty passed a broken model"; exit 1; fi
	grep -E '^FAIL model .*evm_analyzer_slow\.lib line [0-9]+: not parsed: setup_margin 12 ps$$' $(COMPARE_DIR)/liberty_bad.txt
	grep -E '^FAIL tone_valid (rise|fall) SS: no setup arc to clk in the model$$' $(COMPARE_DIR)/liberty_bad.txt
	@echo "compare_liberty rejects the broken model as it should"

# Views that are copies: the netlist against the sign-off's own export, the GDS against the flow's,
# and each corner's SPEF against the extraction that the sign-off timed, apart from the date line
HANDOFF_SPEF_CORNERS := slow:SS typical:TT fast:FF
COMPARE_COPIES := python3 scripts/compare_copies.py \
  --pair gds $(HANDOFF_VIEWS)/evm_analyzer.gds $(FINAL_GDS) bytes \
  $(foreach pair,$(HANDOFF_SPEF_CORNERS),--pair spef-$(word 1,$(subst :, ,$(pair))) \
    $(HANDOFF_VIEWS)/evm_analyzer_$(word 1,$(subst :, ,$(pair))).spef $(HANDOFF_SIGNOFF)/parasitics/$(word 2,$(subst :, ,$(pair))).spef '^\*DATE ')
compare-copies:
	@mkdir -p $(COMPARE_DIR)
	$(COMPARE_COPIES) --pair netlist $(HANDOFF_VIEWS)/evm_analyzer.v $(HANDOFF_SIGNOFF)/layout/final.v '' 2>&1 | tee $(COMPARE_DIR)/copies.txt; \
	  test $${PIPESTATUS[0]} -eq 0

# The comparison must reject a netlist in which one instance has another cell.
compare-copies-bad:
	@mkdir -p $(COMPARE_DIR)
	sed '0,/ BUFx2_ASAP7_75t_L /s// BUFx4_ASAP7_75t_L /' $(HANDOFF_VIEWS)/evm_analyzer.v > $(COMPARE_DIR)/broken.v
	if python3 scripts/compare_copies.py --pair netlist $(COMPARE_DIR)/broken.v $(HANDOFF_SIGNOFF)/layout/final.v '' \
	  > $(COMPARE_DIR)/copies_bad.txt 2>&1; then echo "compare_copies passed a changed netlist"; exit 1; fi
	cat $(COMPARE_DIR)/copies_bad.txt
	grep -E '^FAIL netlist: .* in 1 place\(s\) of [0-9]+ lines, first at [0-9]+: "BUFx4_ASAP7_75t_L' $(COMPARE_DIR)/copies_bad.txt
	@echo "compare_copies rejects the changed netlist as it should"

# Run-dependent figures of the integration notes from one build folder (RUN), with its views compared
# again; the reports are looked for first, so that a missing one stops the target before the sessions.
INTEGRATION_DIR ?= build/integration
INTEGRATION_THREADS ?= 2
INTEGRATION_PARTS := compare-lef compare-lef-bad compare-liberty compare-liberty-bad compare-copies compare-copies-bad \
  integration-clock-slew
INTEGRATION_VIEWS = HANDOFF_VIEWS=$(RUN)/handoff HANDOFF_SIGNOFF=$(RUN)/signoff/evm_analyzer \
  FINAL_ODB=$(RUN)/flow/evm_analyzer/6_final.odb FINAL_GDS=$(RUN)/flow/evm_analyzer/6_final.gds \
  COMPARE_DIR=$(INTEGRATION_DIR)/handoff_compare CLOCK_THREADS=$(INTEGRATION_THREADS)
.PHONY: integration-figures integration-figures-bad integration-clock-slew
integration-figures:
	@test -n "$(RUN)" || { echo "FAIL integration-figures: name the build folder with RUN=<folder>"; exit 1; }
	python3 scripts/integration_figures.py --inputs $(RUN)
	@mkdir -p $(INTEGRATION_DIR)/handoff_compare
	@rm -f $(INTEGRATION_DIR)/times.txt $(INTEGRATION_DIR)/figures.txt
	@for part in $(INTEGRATION_PARTS); do \
	  start=$$(date +%s); \
	  if ! $(MAKE) --no-print-directory $$part $(INTEGRATION_VIEWS) > $(INTEGRATION_DIR)/$$part.log 2>&1; then \
	    tail -5 $(INTEGRATION_DIR)/$$part.log; echo "FAIL integration-figures: $$part, see $(INTEGRATION_DIR)/$$part.log"; exit 1; fi; \
	  echo "$$part: $$(( $$(date +%s) - start )) s" | tee -a $(INTEGRATION_DIR)/times.txt; \
	done
	@start=$$(date +%s); \
	python3 scripts/integration_figures.py $(RUN) --work $(INTEGRATION_DIR) > $(INTEGRATION_DIR)/figures.txt; \
	status=$$?; echo "figures: $$(( $$(date +%s) - start )) s" | tee -a $(INTEGRATION_DIR)/times.txt; \
	cat $(INTEGRATION_DIR)/figures.txt; exit $$status

# The own clock check at TT on the run's final layout, for the number of clock pins over the slew limit.
# Its verdict belongs to the own check, so only a failed measurement stops the figures here.
integration-clock-slew:
	@mkdir -p $(INTEGRATION_DIR)
	@rm -f $(INTEGRATION_DIR)/clock_slew_typical.txt
	-ODB=$(FINAL_ODB) SPEF=$(RUN)/flow/evm_analyzer/6_final.spef MODE=func CORNER=typical REPORT=$(INTEGRATION_DIR)/clock_slew_typical.txt \
	  $(CLOCK_OPENROAD) scripts/check_clock_ports.tcl > $(INTEGRATION_DIR)/clock_slew_typical.log 2>&1
	! grep -E 'FAIL cannot measure|STA-[0-9]+\].*(not found|no valid objects)' $(INTEGRATION_DIR)/clock_slew_typical.log
	test -s $(INTEGRATION_DIR)/clock_slew_typical.txt
	cat $(INTEGRATION_DIR)/clock_slew_typical.txt

# The target must stop on a build folder without the sign-off's report.json, and the figures on a clock
# check report without the pclk port registers; the second reuses the comparisons of integration-figures.
INTEGRATION_BAD := build/integration_bad
integration-figures-bad:
	@test -n "$(RUN)" || { echo "FAIL integration-figures-bad: name the build folder with RUN=<folder>"; exit 1; }
	@test -s $(INTEGRATION_DIR)/handoff_compare/liberty.txt || { echo "FAIL integration-figures-bad: run integration-figures first"; exit 1; }
	rm -rf $(INTEGRATION_BAD)
	mkdir -p $(INTEGRATION_BAD)/no_report/signoff/evm_analyzer $(INTEGRATION_BAD)/no_figure/clockcheck
	for entry in $(RUN)/*; do [ "$${entry##*/}" = signoff ] || ln -s $$(realpath $$entry) $(INTEGRATION_BAD)/no_report/; done
	for entry in $(RUN)/signoff/evm_analyzer/*; do [ "$${entry##*/}" = report.json ] || ln -s $$(realpath $$entry) $(INTEGRATION_BAD)/no_report/signoff/evm_analyzer/; done
	if $(MAKE) --no-print-directory integration-figures RUN=$(INTEGRATION_BAD)/no_report INTEGRATION_DIR=$(INTEGRATION_BAD)/figures \
	  > $(INTEGRATION_BAD)/no_report.log 2>&1; then echo "integration-figures passed a build folder without report.json"; exit 1; fi
	grep -E '^FAIL integration_figures: .*/no_report lacks signoff/evm_analyzer/report\.json$$' $(INTEGRATION_BAD)/no_report.log
	! test -e $(INTEGRATION_BAD)/figures/compare-lef.log
	for entry in $(RUN)/*; do [ "$${entry##*/}" = clockcheck ] || ln -s $$(realpath $$entry) $(INTEGRATION_BAD)/no_figure/; done
	for entry in $(RUN)/clockcheck/*; do [ "$${entry##*/}" = func-typical.txt ] || ln -s $$(realpath $$entry) $(INTEGRATION_BAD)/no_figure/clockcheck/; done
	grep -v '^pclk func typical port registers:' $(RUN)/clockcheck/func-typical.txt > $(INTEGRATION_BAD)/no_figure/clockcheck/func-typical.txt
	if python3 scripts/integration_figures.py $(INTEGRATION_BAD)/no_figure --work $(INTEGRATION_DIR) \
	  > $(INTEGRATION_BAD)/no_figure.log 2>&1; then echo "integration_figures passed a clock report without the pclk port registers"; exit 1; fi
	grep -E '^FAIL integration_figures: no pclk port registers in .*/no_figure/clockcheck/func-typical\.txt$$' $(INTEGRATION_BAD)/no_figure.log
	@echo "integration-figures rejects both broken build folders as it should"
