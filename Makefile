# Implementation flow of evm_analyzer: ORFS synthesis, then the project's own OpenROAD stages through placement

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
THREADS ?= 8
RTL_DIR ?= rtl

RUN_DIR := build/flow/evm_analyzer
LOG_DIR := $(RUN_DIR)/logs
ORFS_WORK := $(CURDIR)/build/flow/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/evm_analyzer/base

# The platform sets its own DONT_USE_CELLS after the design's, so ours goes on the command line.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ORFS_WORK) RTL_DIR=$(abspath $(RTL_DIR)) \
  NUM_CORES=$(THREADS) DONT_USE_CELLS='$(DONT_USE)'
OPENROAD_ENV := RUN_DIR=$(RUN_DIR) DONT_USE_CELLS='$(DONT_USE)' QT_QPA_PLATFORM=offscreen
OPENROAD := $(OPENROAD_ENV) openroad -no_init -exit -threads $(THREADS)

# Thread counts pinned for every stage after synthesis, since a stage repeats exactly at a fixed count
# and its threads may change its result: at 8 threads placement flipped one cell that it left unflipped
# at 10. These are the counts at which run 29 built its floorplan (8), the other floorplan stages,
# placement, tree and global route (10) and its detailed route (12), and run 30 its ECO (4).
FLOORPLAN_THREADS := 8
PLACE_THREADS := 10
CTS_THREADS := 10
GRT_THREADS := 10
DRT_THREADS := 12
ECO_THREADS := 4
ECO_ROUTE_THREADS := 12
FINAL_THREADS := 12

RTL := $(wildcard $(RTL_DIR)/*.sv)
SDC := $(wildcard flow/constraints/*.sdc)
FORCE:

# A stamp holds the hash of its inputs and is rewritten only when that hash changes, so stages restart on content alone.
define stamp
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# A stage runs one script, at the given thread count or THREADS, and fails on any constraint name or
# option that matched nothing.
define stage
	@mkdir -p $(LOG_DIR)
	$(OPENROAD_ENV) openroad -no_init -exit -threads $(or $(2),$(THREADS)) $(1) 2>&1 | tee $(LOG_DIR)/$(notdir $(basename $(1))).log; test $${PIPESTATUS[0]} -eq 0
	@! grep -E 'STA-[0-9]+\].*(not found|no valid objects)' $(LOG_DIR)/$(notdir $(basename $(1))).log
endef
SHELL := /bin/bash

.PHONY: synth floorplan place cts grt route eco-route eco final gds check-floorplan check-floorplan-bad check-power-grid check-power-grid-bad signoff-early ci-flow

# Synthesis
$(RUN_DIR)/synth.stamp: flow/config.mk flow/scripts/synth.tcl $(SDC) $(RTL) FORCE
	$(stamp)

$(RUN_DIR)/1_synth.v: $(RUN_DIR)/synth.stamp
	rm -rf $(ORFS_WORK)
	$(ORFS) $(ORFS_RESULTS)/1_2_yosys.v
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(ORFS_WORK)/reports/asap7/evm_analyzer/base/synth_stat.txt $(RUN_DIR)/1_synth_stat.txt

synth: $(RUN_DIR)/1_synth.v

# Floorplan, macros, pins, power grid and scan swap
$(RUN_DIR)/floorplan.stamp: flow/scripts/floorplan.tcl $(RUN_DIR)/1_synth.v FORCE
	$(stamp)
$(RUN_DIR)/2_1_floorplan.odb: $(RUN_DIR)/floorplan.stamp
	$(call stage,flow/scripts/floorplan.tcl,$(FLOORPLAN_THREADS))

$(RUN_DIR)/macros.stamp: flow/scripts/macros.tcl $(RUN_DIR)/2_1_floorplan.odb FORCE
	$(stamp)
$(RUN_DIR)/2_2_macros.odb: $(RUN_DIR)/macros.stamp
	$(call stage,flow/scripts/macros.tcl,$(PLACE_THREADS))

$(RUN_DIR)/pins.stamp: flow/scripts/pins.tcl $(RUN_DIR)/2_2_macros.odb FORCE
	$(stamp)
$(RUN_DIR)/2_3_pins.odb: $(RUN_DIR)/pins.stamp
	$(call stage,flow/scripts/pins.tcl,$(PLACE_THREADS))

$(RUN_DIR)/pdn.stamp: flow/scripts/pdn.tcl $(RUN_DIR)/2_3_pins.odb FORCE
	$(stamp)
$(RUN_DIR)/2_4_pdn.odb: $(RUN_DIR)/pdn.stamp
	$(call stage,flow/scripts/pdn.tcl,$(PLACE_THREADS))

$(RUN_DIR)/scan.stamp: flow/scripts/scan_swap.tcl $(RUN_DIR)/2_4_pdn.odb FORCE
	$(stamp)
$(RUN_DIR)/2_5_scan.odb: $(RUN_DIR)/scan.stamp
	$(call stage,flow/scripts/scan_swap.tcl,$(PLACE_THREADS))

floorplan: $(RUN_DIR)/2_5_scan.odb

# Global placement through the placed report
# CI places with PLACE_TIMING_DRIVEN=0. The mode is a file in the placement's stamp, so that a build
# folder placed one way is placed again for the other.
PLACE_TIMING_DRIVEN ?= 1
export PLACE_TIMING_DRIVEN
$(RUN_DIR)/place_mode.txt: FORCE
	@mkdir -p $(dir $@)
	@echo "PLACE_TIMING_DRIVEN=$(PLACE_TIMING_DRIVEN)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(RUN_DIR)/place.stamp: flow/scripts/global_place.tcl flow/scripts/legalize.tcl flow/scripts/layer_rc.tcl flow/scripts/views.tcl $(SDC) $(RUN_DIR)/2_5_scan.odb $(RUN_DIR)/place_mode.txt FORCE
	$(stamp)
$(RUN_DIR)/3_place.odb: $(RUN_DIR)/place.stamp
	$(call stage,flow/scripts/global_place.tcl,$(PLACE_THREADS))

place: $(RUN_DIR)/3_place.odb

# Clock tree, with setup and hold repair on the built tree
$(RUN_DIR)/cts.stamp: flow/scripts/cts.tcl flow/scripts/layer_rc.tcl flow/scripts/crossing_unchain.tcl flow/scripts/clock_balance.tcl flow/scripts/clock_slew.tcl flow/scripts/port_balance.tcl flow/scripts/scan_reorder.tcl flow/scripts/repair_view.tcl flow/scripts/hold_buffers.tcl flow/scripts/corners.tcl $(SDC) $(RUN_DIR)/3_place.odb FORCE
	$(stamp)
$(RUN_DIR)/4_cts.odb: $(RUN_DIR)/cts.stamp
	$(call stage,flow/scripts/cts.tcl,$(CTS_THREADS))

cts: $(RUN_DIR)/4_cts.odb

# Global route with repair, detailed route, the ECO on the routed database, fill and the final views
$(RUN_DIR)/grt.stamp: flow/scripts/grt.tcl flow/scripts/legalize.tcl flow/scripts/layer_rc.tcl flow/scripts/crossing_unchain.tcl flow/scripts/repair_view.tcl flow/scripts/hold_buffers.tcl flow/scripts/corners.tcl $(SDC) $(RUN_DIR)/4_cts.odb FORCE
	$(stamp)
$(RUN_DIR)/5_1_grt.odb: $(RUN_DIR)/grt.stamp
	$(call stage,flow/scripts/grt.tcl,$(GRT_THREADS))

$(RUN_DIR)/route.stamp: flow/scripts/drt.tcl $(RUN_DIR)/5_1_grt.odb FORCE
	$(stamp)
$(RUN_DIR)/5_2_route.odb: $(RUN_DIR)/route.stamp
	$(call stage,flow/scripts/drt.tcl,$(DRT_THREADS))

# The ECO: swaps on the routed database with no wire changed (eco.tcl), from its extraction
ECO_VIEW := flow/scripts/eco_view.tcl flow/scripts/cut_rc.tcl flow/scripts/layer_rc.tcl flow/scripts/crossing_unchain.tcl flow/scripts/repair_view.tcl flow/scripts/corners.tcl $(SDC)
$(RUN_DIR)/eco.stamp: flow/scripts/eco.tcl flow/scripts/eco_port_skew.tcl flow/scripts/eco_parasitics.tcl $(ECO_VIEW) $(RUN_DIR)/5_2_route.odb FORCE
	$(stamp)
$(RUN_DIR)/5_3_eco.odb: $(RUN_DIR)/eco.stamp
	$(call stage,flow/scripts/eco_parasitics.tcl,$(ECO_THREADS))
	$(call stage,flow/scripts/eco.tcl,$(ECO_THREADS))

# Cells added where no swap helps, routed with every other wire held (eco_route.tcl), on the swapped database
$(RUN_DIR)/eco_route.stamp: flow/scripts/eco_route.tcl flow/scripts/eco_route_drt.tcl flow/scripts/eco_route_report.tcl $(ECO_VIEW) $(RUN_DIR)/5_3_eco.odb FORCE
	$(stamp)
$(RUN_DIR)/5_4_eco_route.odb: $(RUN_DIR)/eco_route.stamp
	$(call stage,flow/scripts/eco_route.tcl,$(ECO_ROUTE_THREADS))
	$(call stage,flow/scripts/eco_route_drt.tcl,$(ECO_ROUTE_THREADS))
	$(call stage,flow/scripts/eco_route_report.tcl,$(ECO_ROUTE_THREADS))

# FINAL_DB=5_2_route.odb takes the detailed route to the final stage without the ECO, and
# FINAL_DB=5_3_eco.odb with the swaps only.
FINAL_DB ?= 5_4_eco_route.odb
export FINAL_DB
$(RUN_DIR)/final.stamp: flow/scripts/final.tcl flow/scripts/cut_rc.tcl flow/scripts/layer_rc.tcl $(SDC) $(RUN_DIR)/$(FINAL_DB) FORCE
	$(stamp)
$(RUN_DIR)/6_final.odb: $(RUN_DIR)/final.stamp
	$(call stage,flow/scripts/final.tcl,$(FINAL_THREADS))

# The platform's stream-out merges the cells' GDS by its layer map; its .lyt finds the LEFs from the DEF's folder.
$(RUN_DIR)/6_final.gds: $(RUN_DIR)/6_final.odb
	mkdir -p $(ORFS_RESULTS) $(ORFS_WORK)/logs/asap7/evm_analyzer/base
	cp $(RUN_DIR)/6_final.def $(ORFS_RESULTS)/6_final.def
	$(ORFS) do-gds 2>&1 | tee $(LOG_DIR)/gds.log; test $${PIPESTATUS[0]} -eq 0
	cp $(ORFS_RESULTS)/6_final.gds $@

grt: $(RUN_DIR)/5_1_grt.odb
route: $(RUN_DIR)/5_2_route.odb
eco-route: $(RUN_DIR)/5_4_eco_route.odb
eco: $(RUN_DIR)/5_3_eco.odb
final: $(RUN_DIR)/6_final.odb
gds: $(RUN_DIR)/6_final.gds

# Checks of the placed design
check-floorplan: $(RUN_DIR)/3_place.odb
	ODB=$(RUN_DIR)/3_place.odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOG_DIR)/check_floorplan.log; test $${PIPESTATUS[0]} -eq 0

# The check must reject a copy with one macro turned R180 and one west pin moved to the east edge.
check-floorplan-bad: $(RUN_DIR)/3_place.odb
	$(OPENROAD) tests/break_floorplan.tcl 2>&1 | tee $(LOG_DIR)/break_floorplan.log; test $${PIPESTATUS[0]} -eq 0
	if ODB=$(RUN_DIR)/3_place_broken.odb $(OPENROAD) scripts/check_floorplan.tcl > $(LOG_DIR)/check_floorplan_bad.log 2>&1; then \
	  echo "check_floorplan passed a broken database"; exit 1; fi
	grep -E '^FAIL macro orientation' $(LOG_DIR)/check_floorplan_bad.log
	grep -E '^FAIL pins west' $(LOG_DIR)/check_floorplan_bad.log
	@echo "check_floorplan rejects the broken database as it should"

signoff-early: $(RUN_DIR)/3_place.odb
	signoff run signoff/evm_analyzer.toml --early $(RUN_DIR)/3_place.odb --out build/signoff-early -j $(THREADS)

# Supply connectivity of the placed design, from the M9 pins down to every cell
check-power-grid: $(RUN_DIR)/3_place.odb
	ODB=$(RUN_DIR)/3_place.odb $(OPENROAD) scripts/check_power_grid.tcl 2>&1 | tee $(LOG_DIR)/check_power_grid.log; test $${PIPESTATUS[0]} -eq 0

# The check must reject a copy with one cell half a row off its rails and another with VDD open.
check-power-grid-bad: $(RUN_DIR)/3_place.odb
	$(OPENROAD) tests/break_power_grid.tcl 2>&1 | tee $(LOG_DIR)/break_power_grid.log; test $${PIPESTATUS[0]} -eq 0
	if ODB=$(RUN_DIR)/3_place_unpowered.odb $(OPENROAD) scripts/check_power_grid.tcl > $(LOG_DIR)/check_power_grid_bad.log 2>&1; then \
	  echo "check_power_grid passed a broken database"; exit 1; fi
	grep -E '^FAIL supply pins connected: 1 open' $(LOG_DIR)/check_power_grid_bad.log
	grep -E '^FAIL grid VDD' $(LOG_DIR)/check_power_grid_bad.log
	@echo "check_power_grid rejects the broken database as it should"

ci-flow: synth floorplan check-cells check-cells-bad place check-floorplan check-floorplan-bad check-power-grid check-power-grid-bad signoff-early

# Checks of the model, the cases and the lane schedule
.PHONY: ci check-model check-cases check-lane-schedule signoff-function

check-model:
	python3 model/test_model.py

check-cases:
	python3 tests/cases/gen_cases.py --check

check-lane-schedule:
	python3 scripts/check_lane_schedule.py

# Lock, design description, bench and mutants in the sign-off tool
SIGNOFF_FUNCTION ?= lock,design,bench,coverage,mutants
SIGNOFF_FUNCTION_ARGS ?=
signoff-function:
	signoff run signoff/evm_analyzer.toml --only $(SIGNOFF_FUNCTION) --out build/signoff-function $(SIGNOFF_FUNCTION_ARGS)

# Everything that CI runs. The function sign-off and the flow share no file, so they run side by side,
# with CI_FUNCTION_CORES for the sign-off tool and THREADS for each OpenROAD stage; each part writes its
# own log under build/ci and its time in build/ci/times.txt, and every part runs even when another fails.
CI_FUNCTION_CORES ?= 6
CI_PARTS := ci-checks ci-function ci-flow-netlist
.PHONY: $(CI_PARTS) ci-checks ci-function ci-flow-netlist
ci:
	@mkdir -p build/ci
	@rm -f build/ci/times.txt build/ci/failed.txt
	@for part in $(CI_PARTS); do \
	  ( start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$part > build/ci/$$part.log 2>&1; then verdict=passed; \
	    else verdict=FAILED; echo $$part >> build/ci/failed.txt; fi; \
	    echo "$$part: $$verdict in $$(( $$(date +%s) - start )) s" >> build/ci/times.txt ) & \
	done; wait
	@cat build/ci/times.txt
	@if [ -e build/ci/failed.txt ]; then for part in $$(cat build/ci/failed.txt); do \
	  echo "==== $$part: last lines of build/ci/$$part.log"; tail -40 build/ci/$$part.log; done; \
	  echo "ci: $$(wc -l < build/ci/failed.txt) of 3 parts failed"; exit 1; fi
	@echo "ci: 3 parts passed (model, cases, lane schedule; function sign-off; flow, placed checks, four-state reset)"

ci-checks: check-model check-cases check-lane-schedule
ci-function:
	$(MAKE) --no-print-directory signoff-function SIGNOFF_FUNCTION_ARGS="-j $(CI_FUNCTION_CORES)"
# Inside the flow, the cell checks run beside placement and the placed checks beside one another, as their
# files allow. The four-state reset runs on the placed netlist, so it starts once placement is done.
ci-flow-netlist:
	$(MAKE) --no-print-directory -j 4 ci-flow ci-reset-x PLACE_TIMING_DRIVEN=0

.PHONY: ci-reset-x
ci-reset-x: $(RUN_DIR)/3_place.odb
	$(MAKE) --no-print-directory check-reset-x check-reset-x-bad

# Share of gated flip-flops and of SLVT cells, on the scan-swapped netlist
.PHONY: check-cells check-cells-bad
check-cells: $(RUN_DIR)/2_5_scan.odb
	ODB=$(RUN_DIR)/2_5_scan.odb $(OPENROAD) scripts/check_cells.tcl 2>&1 | tee $(LOG_DIR)/check_cells.log; test $${PIPESTATUS[0]} -eq 0

# The check must reject a copy in which 3,000 gated flip-flops take the free-running clock.
check-cells-bad: $(RUN_DIR)/2_5_scan.odb
	$(OPENROAD) tests/break_cells.tcl 2>&1 | tee $(LOG_DIR)/break_cells.log; test $${PIPESTATUS[0]} -eq 0
	if ODB=$(RUN_DIR)/2_5_scan_ungated.odb $(OPENROAD) scripts/check_cells.tcl > $(LOG_DIR)/check_cells_bad.log 2>&1; then \
	  echo "check_cells passed a broken database"; exit 1; fi
	grep -E '^FAIL flops behind clock gates' $(LOG_DIR)/check_cells_bad.log
	@echo "check_cells rejects the broken database as it should"


# Feed points at the planned bumps for sign-off's IR drop, from the power grid; the result is committed.
.PHONY: power-sources
power-sources: $(RUN_DIR)/2_4_pdn.odb
	ODB=$(RUN_DIR)/2_4_pdn.odb $(OPENROAD) scripts/bump_sources.tcl

# Share of gated flip-flops and of SLVT cells on the final database
.PHONY: check-cells-final
check-cells-final: $(RUN_DIR)/6_final.odb
	ODB=$(RUN_DIR)/6_final.odb $(OPENROAD) scripts/check_cells.tcl 2>&1 | tee $(LOG_DIR)/check_cells_final.log; test $${PIPESTATUS[0]} -eq 0

# Sign-off of the final layout in both modes at every corner, with the project's own checks and the
# hand-off views on it alongside. Every part runs; the summary names each miss, and only SIGNOFF PASS
# with every own check passed and every view written succeeds.
.PHONY: signoff
FINAL_V := $(RUN_DIR)/6_final.v
FINAL_SPEF := $(RUN_DIR)/6_final.spef
FINAL_OVERRIDES := XSIM_NETLIST=$(FINAL_V) SCAN_NETLIST=$(FINAL_V) SCAN_CHAINS=$(RUN_DIR)/4_cts_scan_chains.txt \
  POWER_NETLIST=$(FINAL_V) POWER_ODB=$(RUN_DIR)/6_final.odb POWER_SPEF=$(FINAL_SPEF) CLOCK_ODB=$(RUN_DIR)/6_final.odb \
  CLOCK_SPEF_slow=$(FINAL_SPEF) CLOCK_SPEF_typical=$(FINAL_SPEF) CLOCK_SPEF_fast=$(FINAL_SPEF)
OWN_CHECKS := check-reset-x check-reset-x-bad check-scan check-scan-bad check-power-ratios check-power-ratios-bad \
  check-cells-final check-cells-bad check-floorplan check-floorplan-bad check-power-grid check-power-grid-bad \
  check-clock-ports check-clock-ports-bad
OWN_THREADS ?= 4
# SIGNOFF_ARGS=--record renews runs/signoff.csv from this run's figures.
SIGNOFF_ARGS ?=
signoff: $(RUN_DIR)/6_final.gds
	@mkdir -p build/own
	ODB=$(RUN_DIR)/2_4_pdn.odb $(OPENROAD) scripts/bump_sources.tcl > build/own/power_sources.log 2>&1
	git diff --exit-code signoff/power_sources.toml
	signoff run signoff/evm_analyzer.toml -j $(THREADS) $(SIGNOFF_ARGS) > build/own/signoff.log 2>&1 & \
	for check in $(OWN_CHECKS) handoff-views; do \
	  if $(MAKE) --no-print-directory THREADS=$(OWN_THREADS) $(FINAL_OVERRIDES) $$check > build/own/$$check.log 2>&1; then \
	    echo "$$check: passed"; else echo "$$check: FAILED, see build/own/$$check.log"; fi; \
	done > build/own/checks.txt; \
	wait
	@echo "signoff: $$(tail -1 build/own/signoff.log)" > build/own/summary.txt
	@cat build/own/checks.txt >> build/own/summary.txt
	@cat build/own/summary.txt
	@grep -q '^signoff: SIGNOFF PASS$$' build/own/summary.txt && ! grep -q FAILED build/own/summary.txt

# Hand-off views of the final layout
handoff-views: $(RUN_DIR)/6_final.gds
	$(MAKE) --no-print-directory FINAL_SPEF_slow=$(FINAL_SPEF) FINAL_SPEF_typical=$(FINAL_SPEF) FINAL_SPEF_fast=$(FINAL_SPEF) handoff

# The project's own checks, one file each
include $(sort $(wildcard make/*.mk))

# The committed layout picture: the final database at 800 pixels, reduced to 64 colours
.PHONY: layout-picture
layout-picture: $(RUN_DIR)/6_final.odb
	ODB=$(RUN_DIR)/6_final.odb PICTURE=$(RUN_DIR)/6_final_small.png $(OPENROAD) scripts/layout_picture.tcl
	convert $(RUN_DIR)/6_final_small.png -colors 64 PNG8:runs/evm_analyzer_route.png
