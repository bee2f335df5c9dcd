# ============================================================================
# zcull.mk
# Tile views and the top-level physical flow
# ============================================================================

# ---------------------------------------------------------------- tools
# The top runs four threads on cores of its own, apart from the tile's.
TOP_CPUS     ?= 8-11
TOP_OPENROAD := taskset -c $(TOP_CPUS) openroad -no_init -exit

# ---------------------------------------------------------------- tile views
# The views are written from the tile's final database. TILE_VIEW_STAGE=place
# lets the top start from the placed tile, with the tile's tree left out.
TILE_VIEW_STAGE ?= final
TILE_VIEW_TARGET := $(if $(filter final,$(TILE_VIEW_STAGE)),finish,$(TILE_VIEW_STAGE))
TILE_VIEW_DB    := $(TILE_DIR)/$(TILE_VIEW_STAGE).odb
TILE_VIEW_SRC   := $(TILE_VIEW_DB) $(COMMON_TCL) flow/zcull_tile/abstract.tcl flow/common/view_derate.tcl \
                   constraints/zcull_tile.func.sdc \
                   $(if $(filter route final,$(TILE_VIEW_STAGE)),$(TILE_DIR)/$(TILE_VIEW_STAGE).spef)
TILE_VIEWS      := $(TILE_DIR)/zcull_tile.lef \
                   $(foreach corner,SS TT FF,$(TILE_DIR)/zcull_tile_$(corner).lib)

.PHONY: abstract-tile

# Each corner runs in a session of its own, and the SS session also writes
# the LEF.
abstract-tile: $(TILE_VIEW_TARGET)-tile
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
	  $(TOP_DIR)/gplace.odb $(TOP_SETUP) flow/zcull/scan_tree.tcl flow/zcull/place.tcl -- \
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

# ---------------------------------------------------------------- top back end
# Every stage runs four threads but detailed routing, which runs eight. The
# results repeat at a fixed thread count, so the counts are fixed here and
# only the cores may be chosen.
TOP_ROUTE_CPUS    ?= 4-11
TOP_ROUTE_THREADS := 8
TOP_BACKEND := $(TOP_SETUP) flow/common/corners.tcl flow/zcull/backend.tcl flow/zcull/clock_procs.tcl \
               flow/common/scan_enable.tcl
TOP_STAGE_RUN := $(TOP_ENV) FLOW_THREADS=4 $(TOP_OPENROAD)
TOP_ROUTE_RUN := $(TOP_ENV) FLOW_THREADS=$(TOP_ROUTE_THREADS) \
                 taskset -c $(TOP_ROUTE_CPUS) openroad -no_init -exit

.PHONY: cts-top groute-top route-top eco-top skew-top repair-top trim-top ports-top finish-top

cts-top: place-top
	@$(STAGE) $(TOP_DIR)/cts.odb $(TOP_DIR)/logs/cts.log \
	  $(TOP_DIR)/place.odb $(TOP_BACKEND) flow/zcull/clock.tcl -- \
	  $(TOP_STAGE_RUN) flow/zcull/clock.tcl

groute-top: cts-top
	@$(STAGE) $(TOP_DIR)/groute.odb $(TOP_DIR)/logs/groute.log \
	  $(TOP_DIR)/cts.odb $(TOP_BACKEND) flow/zcull/global_route.tcl -- \
	  $(TOP_STAGE_RUN) flow/zcull/global_route.tcl

route-top: groute-top
	@$(STAGE) $(TOP_DIR)/route.odb $(TOP_DIR)/logs/route.log \
	  $(TOP_DIR)/groute.odb $(TOP_BACKEND) flow/zcull/route.tcl -- \
	  $(TOP_ROUTE_RUN) flow/zcull/route.tcl

# Threshold swaps on the routed database, with every wire kept, on the
# parasitics extracted in a session of their own
eco-top: route-top
	@$(STAGE) $(TOP_DIR)/route.spef $(TOP_DIR)/logs/extract.log \
	  $(TOP_DIR)/route.odb $(TOP_BACKEND) flow/common/extract.tcl -- \
	  $(TOP_STAGE_RUN) flow/common/extract.tcl
	@$(STAGE) $(TOP_DIR)/eco.odb $(TOP_DIR)/logs/eco.log \
	  $(TOP_DIR)/route.odb $(TOP_DIR)/route.spef $(TOP_BACKEND) flow/common/eco.tcl -- \
	  $(TOP_STAGE_RUN) flow/common/eco.tcl

# Repeaters on the data nets over their slew limit and the tile clocks'
# lag at FF, on the extracted parasitics at SS, TT and FF, after the
# clock-flavour swaps (flow/zcull/repair.tcl), with the nets of every new
# cell routed again. Each route attempt runs in a session of its own
# (logs/repair_route_N.log), and a stop on a pin without access point
# (DRT-1231) clears the nets around that cell for the next. It routes,
# so it runs on the router's cores and threads, and it writes the
# extraction of its own result. Its route takes the tree's non-default
# rule off, under which the router read 1,520 spacing violations on its
# own finished database (run 17d); so it routed run 17 to its end. The
# trim stage (flow/zcull/trim.tcl) then sets the clocks of tiles whose
# inputs miss hold at FF one flavour faster. TOP_REPAIR=0 lets the port
# registers' stage take the clock-flavour swaps' database instead.
TOP_REPAIR   ?= 1
PORTS_STAGE  := $(if $(filter 1,$(TOP_REPAIR)),trim,skew)
PORTS_SPEF   := $(TOP_DIR)/$(if $(filter 1,$(TOP_REPAIR)),repair,route).spef
FINISH_STAGE := ports

# Clock-flavour swaps at the tiles' boundary, after the threshold swaps
# (flow/zcull/skew.tcl)
skew-top: eco-top
	@$(STAGE) $(TOP_DIR)/skew.odb $(TOP_DIR)/logs/skew.log \
	  $(TOP_DIR)/eco.odb $(TOP_DIR)/route.spef $(TOP_BACKEND) flow/zcull/skew.tcl -- \
	  $(TOP_STAGE_RUN) flow/zcull/skew.tcl

repair-top: skew-top
	@$(STAGE) $(TOP_DIR)/repair.odb $(TOP_DIR)/logs/repair.log \
	  $(TOP_DIR)/skew.odb $(TOP_DIR)/route.spef $(TOP_BACKEND) flow/zcull/repair.tcl -- \
	  $(TOP_ROUTE_RUN) flow/zcull/repair.tcl

trim-top: repair-top
	@$(STAGE) $(TOP_DIR)/trim.odb $(TOP_DIR)/logs/trim.log \
	  $(TOP_DIR)/repair.odb $(TOP_DIR)/repair.spef $(TOP_BACKEND) flow/zcull/trim.tcl -- \
	  $(TOP_STAGE_RUN) flow/zcull/trim.tcl

# Port registers later than 35 ps after the mean clock arrival at SS get
# the buffers above them one flavour faster (flow/zcull/ports.tcl), on the
# parasitics of the stage before, whose wires it keeps.
ports-top: $(PORTS_STAGE)-top
	@$(STAGE) $(TOP_DIR)/ports.odb $(TOP_DIR)/logs/ports.log \
	  $(TOP_DIR)/$(PORTS_STAGE).odb $(PORTS_SPEF) $(TOP_BACKEND) flow/zcull/ports.tcl -- \
	  env PORTS_STAGE=$(PORTS_STAGE) PORTS_SPEF=$(PORTS_SPEF) $(TOP_STAGE_RUN) flow/zcull/ports.tcl

# The SRAM views have no layout in the kit, so they stay empty cells of the
# top's GDS.
finish-top: $(FINISH_STAGE)-top
	@$(STAGE) $(TOP_DIR)/final.odb $(TOP_DIR)/logs/finish.log \
	  $(TOP_DIR)/$(FINISH_STAGE).odb $(TOP_BACKEND) flow/zcull/finish.tcl -- \
	  $(TOP_ENV) FINISH_STAGE=$(FINISH_STAGE) FLOW_THREADS=4 $(TOP_OPENROAD) flow/zcull/finish.tcl
	@$(STAGE) $(TOP_DIR)/final.gds $(TOP_DIR)/logs/stream.log \
	  $(TOP_DIR)/final.def $(TILE_DIR)/final.gds $(TILE_DIR)/zcull_tile.lef flow/common/stream.py -- \
	  env QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/common/stream.py \
	  $(TOP_DIR)/final.def $(TOP_DIR)/final.gds zcull \
	  --lef $(TILE_DIR)/zcull_tile.lef $(foreach macro,fakeram_256x64 fakeregfile_64x64,--lef $(FLOW_HOME)/platforms/asap7/lef/$(macro).lef --abstract $(macro)) \
	  --gds $(TILE_DIR)/final.gds
