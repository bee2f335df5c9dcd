# ============================================================================
# handoff.mk
# Hand-off views of the tile and the top
# ============================================================================

# ---------------------------------------------------------------- tools
# Every session is pinned to the cores in HANDOFF_CPUS, at most three at once.
HANDOFF_CPUS      ?= 12-14
HANDOFF_THREADS   ?= 3
HANDOFF_DIR       ?= build/handoff
HANDOFF_TILE_DIR  ?= $(TILE_DIR)
HANDOFF_TOP_DIR   ?= $(TOP_DIR)
HANDOFF_POWER_DIR ?= $(MEASURE_DIR)
HANDOFF_COMMITTED ?= handoff
HANDOFF_CASE      ?=
HANDOFF_OR        := taskset -c $(HANDOFF_CPUS) openroad -no_init -exit
HANDOFF_STA       := taskset -c $(HANDOFF_CPUS) sta -no_init -no_splash -exit

# ---------------------------------------------------------------- inputs
# The final databases of both levels, and the tile views that the top was
# built with (make abstract-tile).
HANDOFF_TILE_FILES := $(foreach file,final.odb final.gds final.spef zcull_tile.lef \
                        zcull_tile_SS.lib zcull_tile_TT.lib zcull_tile_FF.lib,$(HANDOFF_TILE_DIR)/$(file))
HANDOFF_TOP_FILES  := $(foreach file,final.odb final.gds final.spef,$(HANDOFF_TOP_DIR)/$(file))
HANDOFF_LEVELS     := zcull_tile:$(HANDOFF_TILE_DIR) zcull:$(HANDOFF_TOP_DIR)
HANDOFF_CORNERS    := SS TT FF
HANDOFF_MODES      := func shift
HANDOFF_ENV        := env FLOW_THREADS=$(HANDOFF_THREADS) TILE_DIR=$(HANDOFF_DIR)/zcull_tile \
                      HANDOFF_WORK=$(HANDOFF_DIR)/work

.PHONY: handoff handoff-views handoff-compare handoff-power handoff-manifest handoff-copy handoff-bad \
        handoff-clocks-bad

# ---------------------------------------------------------------- whole hand-off
# Every step runs, and the target fails if any of them failed.
handoff:
	@status=0; \
	for step in handoff-views handoff-compare handoff-power handoff-manifest; do \
	  echo "=== $$step"; \
	  $(MAKE) --no-print-directory $$step || { echo "=== $$step: FAIL"; status=1; }; \
	done; \
	exit $$status

# ---------------------------------------------------------------- views
# Databases, GDS and SPEF are copied from the final stage of each level. The
# kit has one extraction rule set, so the SPEF of every corner is the same
# extraction. The top's GDS is the finish stage's, with the tiles merged.
handoff-views: $(HANDOFF_TILE_FILES) $(HANDOFF_TOP_FILES)
	@mkdir -p $(HANDOFF_DIR)/logs $(HANDOFF_DIR)/work
	@for entry in $(HANDOFF_LEVELS); do \
	  level=$${entry%%:*}; source=$${entry#*:}; views=$(HANDOFF_DIR)/$$level; \
	  mkdir -p $$views; \
	  install -C -m 644 $$source/final.odb $$views/$$level.odb; \
	  install -C -m 644 $$source/final.odb.made $$views/$$level.made; \
	  install -C -m 644 $$source/final.gds $$views/$$level.gds; \
	  for corner in $(HANDOFF_CORNERS); do \
	    install -C -m 644 $$source/final.spef $$views/$${level}_$$corner.spef; \
	  done; \
	done
	@for file in zcull_tile.lef zcull_tile_SS.lib zcull_tile_TT.lib zcull_tile_FF.lib; do \
	  install -C -m 644 $(HANDOFF_TILE_DIR)/$$file $(HANDOFF_DIR)/zcull_tile/$$file; \
	done
	@for entry in $(HANDOFF_LEVELS); do \
	  level=$${entry%%:*}; source=$${entry#*:}; views=$(HANDOFF_DIR)/$$level; \
	  $(STAGE) $$views/$$level.v $(HANDOFF_DIR)/logs/$${level}_netlists.log \
	    $$source/final.odb flow/handoff/netlists.tcl -- \
	    $(HANDOFF_ENV) HANDOFF_LEVEL=$$level BLOCK_DIR=$$source VIEW_DIR=$$views \
	    $(HANDOFF_OR) flow/handoff/netlists.tcl || exit 1; \
	  for mode in $(HANDOFF_MODES); do \
	    $(STAGE) $$views/$${level}_$$mode.sdc $(HANDOFF_DIR)/logs/$${level}_$$mode.log \
	      $$source/final.odb $$source/final.spef constraints/$$level.$$mode.sdc $(COMMON_TCL) \
	      $(HANDOFF_DIR)/zcull_tile/zcull_tile_SS.lib flow/handoff/constraints.tcl -- \
	      $(HANDOFF_ENV) HANDOFF_LEVEL=$$level HANDOFF_MODE=$$mode BLOCK_DIR=$$source VIEW_DIR=$$views \
	      $(HANDOFF_OR) flow/handoff/constraints.tcl || exit 1; \
	  done; \
	done
	@for corner in $(HANDOFF_CORNERS); do \
	  $(STAGE) $(HANDOFF_DIR)/zcull/zcull_$$corner.lib $(HANDOFF_DIR)/logs/zcull_abstract_$$corner.log \
	    $(HANDOFF_TOP_DIR)/final.odb $(HANDOFF_DIR)/zcull/zcull_$$corner.spef \
	    $(HANDOFF_DIR)/zcull_tile/zcull_tile_$$corner.lib constraints/zcull.func.sdc \
	    $(COMMON_TCL) flow/zcull/abstract.tcl flow/common/view_derate.tcl flow/handoff/view_slew.tcl -- \
	    $(HANDOFF_ENV) BLOCK_DIR=$(HANDOFF_TOP_DIR) VIEW_DIR=$(HANDOFF_DIR)/zcull VIEW_CORNER=$$corner \
	    $(HANDOFF_OR) flow/zcull/abstract.tcl || exit 1; \
	done
	@test -s $(HANDOFF_DIR)/zcull/zcull.lef || { echo "handoff: no top LEF"; exit 1; }

# ---------------------------------------------------------------- views against flat timing
# Each level's views at SS and FF against its flat layout: the final
# netlists with their SPEF, a tile's read into each of the top's copies.
# Each side and corner runs in a session of its own, two runs at once. A
# session that fails leaves no figures, which fails the verdict.
HANDOFF_COMPARE_RUNS ?= zcull_tile:SS zcull_tile:FF zcull:SS zcull:FF
HANDOFF_COMPARE_DIR  ?= $(HANDOFF_DIR)/compare

handoff-compare: handoff-views
	@mkdir -p $(HANDOFF_COMPARE_DIR)
	@rm -f $(HANDOFF_COMPARE_DIR)/compare_*.txt
	@set -- $(HANDOFF_COMPARE_RUNS); \
	while [ $$# -gt 0 ]; do \
	  for run in $$1 $${2:-}; do \
	    level=$${run%%:*}; corner=$${run##*:}; \
	    for side in flat view; do \
	      env HANDOFF_LEVEL=$$level COMPARE_SIDE=$$side COMPARE_CORNER=$$corner HANDOFF_CASE=$(HANDOFF_CASE) \
	        COMPARE_FIGURES=$(HANDOFF_COMPARE_DIR)/compare_$${level}_$${side}_$$corner.txt \
	        COMPARE_NETLIST=$(HANDOFF_DIR)/$$level/$$level.v \
	        COMPARE_SPEF=$(HANDOFF_DIR)/$$level/$${level}_$$corner.spef \
	        COMPARE_VIEW_LIB=$(HANDOFF_DIR)/$$level/$${level}_$$corner.lib \
	        COMPARE_TILE_NETLIST=$(HANDOFF_DIR)/zcull_tile/zcull_tile.v \
	        COMPARE_TILE_SPEF=$(HANDOFF_DIR)/zcull_tile/zcull_tile_$$corner.spef \
	        $(HANDOFF_STA) flow/handoff/compare.tcl \
	        > $(HANDOFF_COMPARE_DIR)/compare_$${level}_$${side}_$$corner.log 2>&1; \
	    done & \
	  done; \
	  wait; \
	  shift; [ $$# -eq 0 ] || shift; \
	done; \
	grep -h '^compare' $(HANDOFF_COMPARE_DIR)/compare_*.log; \
	tclsh flow/handoff/verdict.tcl $(HANDOFF_COMPARE_DIR) $(HANDOFF_COMPARE_RUNS) \
	  | tee $(HANDOFF_COMPARE_DIR)/verdict.txt

# The top's clock-to-output class passes on the final views of run 10 and
# must fail for views of the wrong corner.
handoff-bad: handoff-views
	@mkdir -p $(HANDOFF_DIR)/bad
	@if $(MAKE) --no-print-directory handoff-compare HANDOFF_CASE=tests/cases/handoff_view_corner.tcl \
	     HANDOFF_COMPARE_RUNS=zcull:SS HANDOFF_COMPARE_DIR=$(HANDOFF_DIR)/bad \
	     > $(HANDOFF_DIR)/bad/handoff_view_corner.log 2>&1; then \
	  echo "handoff_view_corner.tcl: handoff-compare passed"; exit 1; \
	elif grep -q '^MEASURE FAIL  zcull_SS_setup_register_output ' $(HANDOFF_DIR)/bad/handoff_view_corner.log; then \
	  echo "handoff_view_corner.tcl: handoff-compare failed on zcull_SS_setup_register_output"; \
	else \
	  echo "handoff_view_corner.tcl: handoff-compare failed without zcull_SS_setup_register_output"; exit 1; \
	fi

# A shift SDC that holds scan_en at 1 stops the clock at every clock gate:
# the constraints writer must then stop with FLW-0103 and write no view.
handoff-clocks-bad: $(HANDOFF_TILE_FILES)
	@mkdir -p $(HANDOFF_DIR)/bad
	@if $(HANDOFF_ENV) HANDOFF_WORK=$(HANDOFF_DIR)/bad HANDOFF_LEVEL=zcull_tile HANDOFF_MODE=shift \
	     HANDOFF_SDC=tests/cases/handoff_scan_enable_held.sdc BLOCK_DIR=$(HANDOFF_TILE_DIR) \
	     VIEW_DIR=$(HANDOFF_DIR)/bad $(HANDOFF_OR) flow/handoff/constraints.tcl \
	     > $(HANDOFF_DIR)/bad/handoff_scan_enable_held.log 2>&1; then \
	  echo "handoff_scan_enable_held.sdc: the view was written"; exit 1; \
	elif grep -q 'ERROR FLW-0103' $(HANDOFF_DIR)/bad/handoff_scan_enable_held.log; then \
	  echo "handoff_scan_enable_held.sdc: stopped with FLW-0103"; \
	  cat $(HANDOFF_DIR)/bad/zcull_tile_shift_clocks.txt; \
	else \
	  echo "handoff_scan_enable_held.sdc: stopped without FLW-0103"; exit 1; \
	fi

# ---------------------------------------------------------------- power
# The standard-cell power of the own check power-ratios, by level and mode.
handoff-power: $(foreach test,workload onequad idle,$(HANDOFF_POWER_DIR)/power_$(test).txt)
	tclsh flow/handoff/power.tcl $(HANDOFF_POWER_DIR) | tee $(HANDOFF_DIR)/power.txt

# ---------------------------------------------------------------- manifest
handoff-manifest:
	python3 flow/handoff/manifest.py $(HANDOFF_DIR) > $(HANDOFF_DIR)/manifest.txt.part
	mv $(HANDOFF_DIR)/manifest.txt.part $(HANDOFF_DIR)/manifest.txt
	@cat $(HANDOFF_DIR)/manifest.txt

# ---------------------------------------------------------------- committed views
# The text views and the manifest of the final run are copied into the
# committed folder, where the [[rebuilt]] entries of each level's sign-off
# compare them with the views that make handoff builds again.
handoff-copy: handoff-views handoff-manifest
	@for level in zcull_tile zcull; do \
	  mkdir -p $(HANDOFF_COMMITTED)/$$level; \
	  rm -f $(HANDOFF_COMMITTED)/$$level/*; \
	  cp $(HANDOFF_DIR)/$$level/*.lef $(HANDOFF_DIR)/$$level/*.lib $(HANDOFF_DIR)/$$level/*.v \
	    $(HANDOFF_DIR)/$$level/*.sdc $(HANDOFF_COMMITTED)/$$level/; \
	done
	cp $(HANDOFF_DIR)/manifest.txt $(HANDOFF_COMMITTED)/manifest.txt
	@ls -l $(HANDOFF_COMMITTED)/*
