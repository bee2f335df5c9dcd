# ============================================================================
# Makefile
# Johor-ZCULL synthesis and physical flow
# ============================================================================

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

# ---------------------------------------------------------------- tools
# OpenROAD runs four threads, pinned to the cores in FLOW_CPUS.
FLOW_CPUS ?= 0-3
OPENROAD  := taskset -c $(FLOW_CPUS) openroad -no_init -exit
YOSYS     := yosys -c
STAGE     := flow/common/stage.sh

# ---------------------------------------------------------------- sources
TILE_RTL ?= rtl/zcull_pkg.sv \
            $(sort $(wildcard rtl/zcull_tile*.sv rtl/zcull_num_*.sv)) \
            rtl/zcull_clock_gate.sv
TOP_RTL  ?= rtl/zcull_pkg.sv $(filter-out rtl/zcull_pkg.sv,$(sort $(wildcard rtl/*.sv)))

COMMON_TCL := flow/common/kit.tcl flow/common/procs.tcl

# ---------------------------------------------------------------- tile
TILE_DIR   ?= build/zcull_tile
TILE_SETUP := $(COMMON_TCL) flow/zcull_tile/setup.tcl constraints/zcull_tile.func.sdc
TILE_ENV   := env BLOCK_DIR=$(TILE_DIR) FLOW_BLOCK=zcull_tile

# Delay target of ABC. With Yosys's own mapping script, 500 and 700 ps gave
# the same tile netlist.
ABC_DELAY_PS ?= 700

.PHONY: synth-tile floorplan-tile gplace-tile place-tile lanes-trial check-floorplan

synth-tile:
	@$(STAGE) $(TILE_DIR)/synth.v $(TILE_DIR)/logs/synth.log \
	  $(TILE_RTL) flow/common/kit.tcl flow/common/synth.tcl flow/zcull_tile/synth.tcl -- \
	  env BLOCK_DIR=$(TILE_DIR) SYNTH_FILES="$(TILE_RTL)" ABC_DELAY_PS=$(ABC_DELAY_PS) \
	  $(YOSYS) flow/zcull_tile/synth.tcl

floorplan-tile: synth-tile
	@$(STAGE) $(TILE_DIR)/floorplan.odb $(TILE_DIR)/logs/floorplan.log \
	  $(TILE_DIR)/synth.v $(TILE_SETUP) flow/zcull_tile/floorplan.tcl -- \
	  $(TILE_ENV) $(OPENROAD) flow/zcull_tile/floorplan.tcl

gplace-tile: floorplan-tile
	@$(STAGE) $(TILE_DIR)/gplace.odb $(TILE_DIR)/logs/gplace.log \
	  $(TILE_DIR)/floorplan.odb $(TILE_SETUP) flow/common/global_place.tcl -- \
	  $(TILE_ENV) $(OPENROAD) flow/common/global_place.tcl

place-tile: gplace-tile
	@$(STAGE) $(TILE_DIR)/place.odb $(TILE_DIR)/logs/place.log \
	  $(TILE_DIR)/gplace.odb $(TILE_SETUP) flow/common/place.tcl -- \
	  $(TILE_ENV) $(OPENROAD) flow/common/place.tcl
	@cat $(TILE_DIR)/reports/place_metrics.txt

# ---------------------------------------------------------------- lane trial
lanes-trial:
	@for lanes in 1 2; do \
	  $(STAGE) $(TILE_DIR)/lanes$$lanes/synth.v $(TILE_DIR)/logs/lanes$$lanes.log \
	    $(TILE_RTL) flow/common/kit.tcl flow/common/synth.tcl flow/zcull_tile/synth.tcl -- \
	    env BLOCK_DIR=$(TILE_DIR)/lanes$$lanes SYNTH_FILES="$(TILE_RTL)" TILE_LANES=$$lanes \
	    ABC_DELAY_PS=$(ABC_DELAY_PS) $(YOSYS) flow/zcull_tile/synth.tcl || exit 1; \
	done
	@for lanes in 1 2; do \
	  printf 'LANES=%s  ' $$lanes; \
	  grep -E '^ +[0-9]+ +[0-9.E+]+ +cells$$' $(TILE_DIR)/lanes$$lanes/synth_stat.txt; \
	done | tee $(TILE_DIR)/lanes_trial.txt

# ---------------------------------------------------------------- top
TOP_DIR ?= build/zcull

.PHONY: synth-top

synth-top:
	@$(STAGE) $(TOP_DIR)/synth.v $(TOP_DIR)/logs/synth.log \
	  $(TOP_RTL) flow/common/kit.tcl flow/common/synth.tcl flow/zcull/synth.tcl -- \
	  env BLOCK_DIR=$(TOP_DIR) SYNTH_FILES="$(TOP_RTL)" ABC_DELAY_PS=$(ABC_DELAY_PS) \
	  $(YOSYS) flow/zcull/synth.tcl

# ---------------------------------------------------------------- checks
.PHONY: check-floorplan-bad check-flow-bad

check-floorplan: gplace-tile
	$(TILE_ENV) $(OPENROAD) scripts/check_floorplan.tcl

# The check must fail, on pin_sides, for a pin moved to the wrong edge.
check-floorplan-bad: gplace-tile
	$(TILE_ENV) $(OPENROAD) tests/cases/floorplan_wrong_edge.tcl > $(TILE_DIR)/logs/wrong_edge.log
	! $(TILE_ENV) CHECK_DB=$(TILE_DIR)/checks/wrong_edge.odb $(OPENROAD) scripts/check_floorplan.tcl \
	  | tee $(TILE_DIR)/checks/wrong_edge.txt
	grep -q '^FAIL  pin_sides' $(TILE_DIR)/checks/wrong_edge.txt

# ---------------------------------------------------------------- top physical flow
-include flow/zcull/zcull.mk

# Each stage check must stop the flow with its own message on a bad input.
FLOW_FAULTS := flow_name_not_found:FLW-0001 flow_unconstrained:FLW-0020 flow_open_supply:FLW-0021 \
               flow_view_parasitics:FLW-0032 flow_view_derate_table:FLW-0072

check-flow-bad: gplace-tile
	@mkdir -p $(TILE_DIR)/checks
	@for fault in $(FLOW_FAULTS); do \
	  case=$${fault%%:*}; message=$${fault##*:}; \
	  if $(TILE_ENV) $(OPENROAD) tests/cases/$$case.tcl > $(TILE_DIR)/checks/$$case.log 2>&1; then \
	    echo "$$case: the flow went on"; exit 1; \
	  elif grep -q "ERROR $$message" $(TILE_DIR)/checks/$$case.log; then \
	    echo "$$case: stopped with $$message"; \
	  else \
	    echo "$$case: stopped without $$message"; exit 1; \
	  fi; \
	done
-include flow/zcull_tile/tile_backend.mk

# ---------------------------------------------------------------- own checks
-include scripts/verify.mk
-include scripts/measure.mk
-include scripts/tile_bench.mk
-include flow/handoff/handoff.mk

# ---------------------------------------------------------------- whole sign-off
# Both levels from the sources to GDS, sign-off of each, and the project's
# own checks. Every step runs, and the target fails if any of them failed.
# The hand-off views are built once both levels are finished, since the
# [[rebuilt]] entries compare the committed views with them. The tile's
# sign-off runs first, on cores of its own, with the own checks beside it,
# and the top's after it: the top's levels check reads the tile's report,
# which a tile run empties while it runs (top-signoff-6 failed levels so).
# SIGNOFF_LOGS keeps the output of the background runs.
SIGNOFF_JOBS      ?= 8
SIGNOFF_TILE_CPUS ?= 8-11
SIGNOFF_LOGS      ?= build/logs
OWN_CHECKS        := scan-shift-tile scan-shift-top four-state flat-timing shares \
                     utilization power-ratios ir-levels

.PHONY: signoff
signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	@$(MAKE) --no-print-directory -j 2 synth-top finish-tile
	@status=0; \
	$(MAKE) --no-print-directory finish-top || status=1; \
	$(MAKE) --no-print-directory handoff-views || status=1; \
	( taskset -c $(SIGNOFF_TILE_CPUS) signoff run signoff/zcull_tile.toml -j 4 \
	    > $(SIGNOFF_LOGS)/signoff_tile.log 2>&1; tile=$$?; \
	  signoff run signoff/zcull.toml -j $(SIGNOFF_JOBS) > $(SIGNOFF_LOGS)/signoff_top.log 2>&1 \
	    && exit $$tile ) & signoffs=$$!; \
	for check in $(OWN_CHECKS); do \
	  echo "=== $$check"; \
	  $(MAKE) --no-print-directory $$check || { echo "=== $$check: FAIL"; status=1; }; \
	done; \
	wait $$signoffs || status=1; \
	tail -n 3 $(SIGNOFF_LOGS)/signoff_tile.log; \
	tail -n 3 $(SIGNOFF_LOGS)/signoff_top.log; \
	exit $$status

# ---------------------------------------------------------------- models and tests
.PHONY: test model model-test

# The continuous-integration run, as CI starts it.
test:
	bash .ci/run

# Protocol models, outside CI (about three minutes).
model:
	command -v rumur > /dev/null || (apt-get update -q && apt-get install -y -q rumur)
	$(MAKE) -C model/protocol

# Reference model unit and property tests, and the case files' freshness.
model-test:
	python3 -m unittest discover model
