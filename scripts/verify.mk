# ============================================================================
# verify.mk
# Scan shift and four-state reset checks
# ============================================================================

# ---------------------------------------------------------------- settings
# Both checks run on two cores of their own. The top netlist is the final
# one; SCAN_TOP_STAGE=place checks the placed chains.
VERIFY_DIR      ?= build/verify
VERIFY_CPUS     ?= 13-14
SCAN_TOP_STAGE  ?= final
TILE_DIR        ?= build/zcull_tile
TOP_DIR         ?= build/zcull
TOP_RTL         ?= rtl/zcull_pkg.sv $(filter-out rtl/zcull_pkg.sv,$(sort $(wildcard rtl/*.sv)))

VERIFY_RUN      := taskset -c $(VERIFY_CPUS)
SCAN_SHIFT      := $(VERIFY_RUN) python3 scripts/scan_shift.py
SCAN_SOURCES    := scripts/scan_shift.py scripts/scan_shift_tb.sv scripts/scan_shift_cells.v scripts/scan_shift.vlt

.PHONY: scan-shift-tile scan-shift-top scan-shift-bad four-state four-state-bad four-state-tile

# ---------------------------------------------------------------- netlists
$(VERIFY_DIR)/tile/zcull_tile.v: $(TILE_DIR)/final.odb scripts/scan_shift.tcl
	@mkdir -p $(@D)
	env SCAN_DB=$< SCAN_NETLIST=$@ $(VERIFY_RUN) openroad -no_init -exit scripts/scan_shift.tcl > $(@D)/netlist.log 2>&1

$(VERIFY_DIR)/top/zcull.v: $(TOP_DIR)/$(SCAN_TOP_STAGE).odb scripts/scan_shift.tcl
	@mkdir -p $(@D)
	env SCAN_DB=$< SCAN_NETLIST=$@ $(VERIFY_RUN) openroad -no_init -exit scripts/scan_shift.tcl > $(@D)/netlist.log 2>&1

# ---------------------------------------------------------------- scan shift
scan-shift-tile: $(VERIFY_DIR)/tile/zcull_tile.v $(SCAN_SOURCES)
	$(SCAN_SHIFT) --top zcull_tile --netlist $< --work $(VERIFY_DIR)/tile | tee $(VERIFY_DIR)/scan_shift_tile.log
	tail -n 1 $(VERIFY_DIR)/scan_shift_tile.log | grep -qx 'SCAN SHIFT PASS'

scan-shift-top: $(VERIFY_DIR)/top/zcull.v $(VERIFY_DIR)/tile/zcull_tile.v $(SCAN_SOURCES)
	$(SCAN_SHIFT) --top zcull --netlist $< --tile-netlist $(VERIFY_DIR)/tile/zcull_tile.v \
	  --work $(VERIFY_DIR)/top | tee $(VERIFY_DIR)/scan_shift_top.log
	tail -n 1 $(VERIFY_DIR)/scan_shift_top.log | grep -qx 'SCAN SHIFT PASS'

# The check must find the cut chain, so it fails here with a verdict and
# not with an error.
scan-shift-bad: $(VERIFY_DIR)/tile/zcull_tile.v $(SCAN_SOURCES) tests/cases/scan_cut.py
	python3 tests/cases/scan_cut.py $< $(VERIFY_DIR)/scan_cut/zcull_tile.v
	! $(SCAN_SHIFT) --top zcull_tile --netlist $(VERIFY_DIR)/scan_cut/zcull_tile.v \
	  --work $(VERIFY_DIR)/scan_cut > $(VERIFY_DIR)/scan_shift_bad.log
	cat $(VERIFY_DIR)/scan_shift_bad.log
	grep -q '^scan_in\[0\] .* FAIL' $(VERIFY_DIR)/scan_shift_bad.log
	! grep -q '^error:' $(VERIFY_DIR)/scan_shift_bad.log
	tail -n 1 $(VERIFY_DIR)/scan_shift_bad.log | grep -qx 'SCAN SHIFT FAIL'

# ---------------------------------------------------------------- four-state reset
FOUR_STATE_SIM := $(VERIFY_DIR)/four_state/four_state.vvp

$(FOUR_STATE_SIM): $(TOP_RTL) scripts/four_state_cells.sv scripts/four_state_tb.sv
	@mkdir -p $(@D)
	iverilog -g2012 -o $@ -s four_state_tb $^ > $(@D)/compile.log 2>&1 || (cat $(@D)/compile.log; exit 1)

four-state: $(FOUR_STATE_SIM)
	$(VERIFY_RUN) vvp -n $< | tee $(VERIFY_DIR)/four_state.log
	tail -n 1 $(VERIFY_DIR)/four_state.log | grep -qx 'FOUR STATE PASS'

# A reset shorter than the minimum must leave a control output unknown.
four-state-bad: $(FOUR_STATE_SIM) tests/cases/four_state_short_reset.args
	$(VERIFY_RUN) vvp -n $< $$(grep -v '^#' tests/cases/four_state_short_reset.args) | tee $(VERIFY_DIR)/four_state_bad.log
	grep -q 'unknown in [1-9]' $(VERIFY_DIR)/four_state_bad.log
	tail -n 1 $(VERIFY_DIR)/four_state_bad.log | grep -qx 'FOUR STATE FAIL'

# ---------------------------------------------------------------- four-state tile netlist
# The same check on the tile's final netlist, which must also fail after a
# reset that is too short.
FOUR_STATE_TILE_DIR := $(VERIFY_DIR)/four_state_tile

four-state-tile: $(VERIFY_DIR)/tile/zcull_tile.v scripts/four_state_tile_tb.sv $(SCAN_SOURCES) \
                 tests/cases/four_state_short_reset.args
	@mkdir -p $(FOUR_STATE_TILE_DIR)
	python3 scripts/scan_shift.py --top zcull_tile --netlist $< --work $(FOUR_STATE_TILE_DIR) --models-only \
	  > $(FOUR_STATE_TILE_DIR)/sources.txt
	iverilog -g2012 -o $(FOUR_STATE_TILE_DIR)/four_state_tile.vvp -s four_state_tile_tb \
	  $$(cat $(FOUR_STATE_TILE_DIR)/sources.txt) scripts/four_state_tile_tb.sv > $(FOUR_STATE_TILE_DIR)/compile.log 2>&1
	$(VERIFY_RUN) vvp -n $(FOUR_STATE_TILE_DIR)/four_state_tile.vvp | tee $(VERIFY_DIR)/four_state_tile.log
	tail -n 1 $(VERIFY_DIR)/four_state_tile.log | grep -qx 'FOUR STATE PASS'
	$(VERIFY_RUN) vvp -n $(FOUR_STATE_TILE_DIR)/four_state_tile.vvp $$(grep -v '^#' tests/cases/four_state_short_reset.args) \
	  > $(VERIFY_DIR)/four_state_tile_bad.log
	grep -q 'unknown in [1-9]' $(VERIFY_DIR)/four_state_tile_bad.log
	tail -n 1 $(VERIFY_DIR)/four_state_tile_bad.log | grep -qx 'FOUR STATE FAIL'
