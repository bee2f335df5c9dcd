# ============================================================================
# zcull.mk
# Tile views and the top-level physical flow
# ============================================================================

# ---------------------------------------------------------------- tools
# The top runs four threads on cores of its own, apart from the tile's.
TOP_CPUS     ?= 8-11
TOP_OPENROAD := taskset -c $(TOP_CPUS) openroad -no_init -exit

# ---------------------------------------------------------------- tile views
# The views follow the tile's latest stage: placed now, routed once it is.
TILE_VIEW_STAGE ?= place
TILE_VIEW_DB    := $(TILE_DIR)/$(TILE_VIEW_STAGE).odb
TILE_VIEW_SRC   := $(TILE_VIEW_DB) $(COMMON_TCL) flow/zcull_tile/abstract.tcl \
                   constraints/zcull_tile.func.sdc
TILE_VIEWS      := $(TILE_DIR)/zcull_tile.lef \
                   $(foreach corner,SS TT FF,$(TILE_DIR)/zcull_tile_$(corner).lib)

.PHONY: abstract-tile

# Each corner runs in a session of its own, and the SS session also writes
# the LEF.
abstract-tile: $(TILE_VIEW_STAGE)-tile
	@for corner in SS TT FF; do \
	  $(STAGE) $(TILE_DIR)/zcull_tile_$$corner.lib $(TILE_DIR)/logs/abstract_$$corner.log \
	    $(TILE_VIEW_SRC) -- \
	    env BLOCK_DIR=$(TILE_DIR) VIEW_STAGE=$(TILE_VIEW_STAGE) VIEW_CORNER=$$corner \
	    $(TOP_OPENROAD) flow/zcull_tile/abstract.tcl || exit 1; \
	done

# ---------------------------------------------------------------- top
TOP_SETUP := $(COMMON_TCL) flow/zcull/setup.tcl flow/zcull/scan.tcl $(TILE_VIEWS) \
             constraints/zcull.func.sdc
TOP_ENV   := env BLOCK_DIR=$(TOP_DIR) TILE_DIR=$(TILE_DIR) FLOW_BLOCK=zcull

.PHONY: floorplan-top gplace-top place-top report-top bump-sources

floorplan-top: synth-top abstract-tile
	@$(STAGE) $(TOP_DIR)/floorplan.odb $(TOP_DIR)/logs/floorplan.log \
	  $(TOP_DIR)/synth.v $(TOP_SETUP) flow/zcull/floorplan.tcl flow/zcull/grid.tcl -- \
	  $(TOP_ENV) $(TOP_OPENROAD) flow/zcull/floorplan.tcl

gplace-top: floorplan-top
	@$(STAGE) $(TOP_DIR)/gplace.odb $(TOP_DIR)/logs/gplace.log \
	  $(TOP_DIR)/floorplan.odb $(TOP_SETUP) flow/common/global_place.tcl -- \
	  $(TOP_ENV) $(TOP_OPENROAD) flow/common/global_place.tcl

place-top: gplace-top
	@$(STAGE) $(TOP_DIR)/place.odb $(TOP_DIR)/logs/place.log \
	  $(TOP_DIR)/gplace.odb $(TOP_SETUP) flow/zcull/place.tcl -- \
	  $(TOP_ENV) $(TOP_OPENROAD) flow/zcull/place.tcl
	@cat $(TOP_DIR)/reports/place_metrics.txt

# Placed paths by the boundaries that they cross, and a picture of the layout
report-top: place-top
	@$(STAGE) $(TOP_DIR)/reports/place_crossings.txt $(TOP_DIR)/logs/report.log \
	  $(TOP_DIR)/place.odb $(TOP_SETUP) flow/zcull/report.tcl -- \
	  $(TOP_ENV) $(TOP_OPENROAD) flow/zcull/report.tcl
	@cat $(TOP_DIR)/reports/place_crossings.txt

# The bump feed points of the sign-off IR check, written into the
# configuration from the floorplan's M9 straps.
bump-sources: floorplan-top
	$(TOP_ENV) $(TOP_OPENROAD) flow/zcull/bump_sources.tcl

# Static drop of the placed top on estimated power, ahead of sign-off
.PHONY: ir-top
ir-top: place-top
	@$(STAGE) $(TOP_DIR)/reports/ir_VDD.csv $(TOP_DIR)/logs/ir.log \
	  $(TOP_DIR)/place.odb $(TOP_SETUP) flow/zcull/ir_estimate.tcl -- \
	  $(TOP_ENV) $(TOP_OPENROAD) flow/zcull/ir_estimate.tcl
	@grep -E '^(Net|Percentage drop|Worstcase IR drop)' $(TOP_DIR)/logs/ir.log
