# ============================================================================
# tile_backend.mk
# Tile clock tree, routing, finish and sign-off targets
# ============================================================================

# Routing runs eight threads on cores 0 to 7, the other stages two.
ROUTE_CPUS    ?= 0-7
ROUTE_THREADS ?= 8
STAGE_CPUS    ?= 0-1
STAGE_THREADS ?= 2

TILE_BACKEND := $(COMMON_TCL) flow/common/corners.tcl flow/zcull_tile/backend.tcl \
                constraints/zcull_tile.func.sdc
TILE_STAGE_RUN := env BLOCK_DIR=$(TILE_DIR) FLOW_BLOCK=zcull_tile FLOW_THREADS=$(STAGE_THREADS) \
                  taskset -c $(STAGE_CPUS) openroad -no_init -exit
TILE_ROUTE_RUN := env BLOCK_DIR=$(TILE_DIR) FLOW_BLOCK=zcull_tile FLOW_THREADS=$(ROUTE_THREADS) \
                  taskset -c $(ROUTE_CPUS) openroad -no_init -exit

.PHONY: cts-tile groute-tile route-tile eco-tile finish-tile signoff-tile-layout

cts-tile: place-tile
	@$(STAGE) $(TILE_DIR)/cts.odb $(TILE_DIR)/logs/cts.log \
	  $(TILE_DIR)/place.odb $(TILE_BACKEND) flow/zcull_tile/clock.tcl -- \
	  $(TILE_STAGE_RUN) flow/zcull_tile/clock.tcl

groute-tile: cts-tile
	@$(STAGE) $(TILE_DIR)/groute.odb $(TILE_DIR)/logs/groute.log \
	  $(TILE_DIR)/cts.odb $(TILE_BACKEND) flow/common/scan_enable.tcl flow/zcull_tile/global_route.tcl -- \
	  $(TILE_ROUTE_RUN) flow/zcull_tile/global_route.tcl

route-tile: groute-tile
	@$(STAGE) $(TILE_DIR)/route.odb $(TILE_DIR)/logs/route.log \
	  $(TILE_DIR)/groute.odb $(TILE_BACKEND) flow/zcull_tile/route.tcl -- \
	  $(TILE_ROUTE_RUN) flow/zcull_tile/route.tcl

# Threshold swaps on the routed database, with every wire kept, on the
# parasitics extracted in a session of their own
eco-tile: route-tile
	@$(STAGE) $(TILE_DIR)/route.spef $(TILE_DIR)/logs/extract.log \
	  $(TILE_DIR)/route.odb $(TILE_BACKEND) flow/common/extract.tcl -- \
	  $(TILE_STAGE_RUN) flow/common/extract.tcl
	@$(STAGE) $(TILE_DIR)/eco.odb $(TILE_DIR)/logs/eco.log \
	  $(TILE_DIR)/route.odb $(TILE_DIR)/route.spef $(TILE_BACKEND) flow/common/eco.tcl -- \
	  $(TILE_STAGE_RUN) flow/common/eco.tcl

finish-tile: eco-tile
	@$(STAGE) $(TILE_DIR)/final.odb $(TILE_DIR)/logs/finish.log \
	  $(TILE_DIR)/eco.odb $(TILE_BACKEND) flow/zcull_tile/finish.tcl -- \
	  $(TILE_STAGE_RUN) flow/zcull_tile/finish.tcl
	@$(STAGE) $(TILE_DIR)/final.gds $(TILE_DIR)/logs/stream.log \
	  $(TILE_DIR)/final.def flow/common/stream.py -- \
	  env QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/common/stream.py \
	  $(TILE_DIR)/final.def $(TILE_DIR)/final.gds zcull_tile

signoff-tile-layout:
	signoff run signoff/zcull_tile.toml --only placement,macros,grid,routing,antenna,timing,drc,lvs \
	  -j 8 --out build/signoff_tile_layout
