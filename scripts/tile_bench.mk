# ============================================================================
# tile_bench.mk
# Tile testbench at one and two lanes
# ============================================================================

# ---------------------------------------------------------------- settings
# Each run reads its own case, tile_one at one lane and tile_two at two. The
# clock gate cell comes from the four-state check's models.
TILE_BENCH_DIR     ?= build/tile_bench
TILE_BENCH_CPUS    ?= 12-13
TILE_BENCH_TIMEOUT ?= 120
TILE_RTL           ?= rtl/zcull_pkg.sv \
                      $(sort $(wildcard rtl/zcull_tile*.sv rtl/zcull_num_*.sv)) \
                      rtl/zcull_clock_gate.sv

TILE_BENCH_RUN     := taskset -c $(TILE_BENCH_CPUS) timeout $(TILE_BENCH_TIMEOUT) vvp -n
TILE_BENCH_MODELS  := scripts/four_state_cells.sv tb/zcull_tile_tb.sv
TILE_BENCH_CASES   := $(foreach case,tile_one tile_two,\
                        $(foreach kind,stim exp fine len,tests/cases/$(case).$(kind).hex))
TILE_BENCH_BAD     := $(TILE_BENCH_DIR)/bad

.PHONY: tile-bench tile-bench-bad

# ---------------------------------------------------------------- compile
$(TILE_BENCH_DIR)/lanes%/tile_bench.vvp: $(TILE_RTL) $(TILE_BENCH_MODELS)
	@mkdir -p $(@D)
	taskset -c $(TILE_BENCH_CPUS) iverilog -g2012 -o $@ -s zcull_tile_tb -P zcull_tile_tb.LANES=$* \
	  $(TILE_RTL) $(TILE_BENCH_MODELS) > $(@D)/compile.log 2>&1 || (cat $(@D)/compile.log; exit 1)

# ---------------------------------------------------------------- runs
# Both lane counts run, and the target fails if either did not pass.
tile-bench: $(TILE_BENCH_DIR)/lanes1/tile_bench.vvp $(TILE_BENCH_DIR)/lanes2/tile_bench.vvp $(TILE_BENCH_CASES)
	@status=0; \
	for lanes in 1 2; do \
	  $(TILE_BENCH_RUN) $(TILE_BENCH_DIR)/lanes$$lanes/tile_bench.vvp | tee $(TILE_BENCH_DIR)/lanes$$lanes.log; \
	  tail -n 1 $(TILE_BENCH_DIR)/lanes$$lanes.log | grep -qx 'TILE BENCH PASS' || status=1; \
	done; \
	exit $$status

# ---------------------------------------------------------------- bad input
# Both copies without the second lane's low y bin, the empty statement and
# the empty bound's value, must fail on a result mismatch, and not on a case
# error or the watchdog.
TILE_BENCH_FAULTS := statement: empty:--empty

tile-bench-bad: $(TILE_RTL) $(TILE_BENCH_MODELS) $(TILE_BENCH_CASES) tests/cases/tile_lane_cut.py
	@rm -rf $(TILE_BENCH_BAD)
	@for fault in $(TILE_BENCH_FAULTS); do \
	  name=$${fault%%:*}; option=$${fault#*:}; folder=$(TILE_BENCH_BAD)/$$name; \
	  mkdir -p $$folder/rtl && cp $(TILE_RTL) $$folder/rtl/ || exit 1; \
	  python3 tests/cases/tile_lane_cut.py $$option rtl/zcull_tile_bound.sv $$folder/rtl/zcull_tile_bound.sv || exit 1; \
	  taskset -c $(TILE_BENCH_CPUS) iverilog -g2012 -o $$folder/tile_bench.vvp -s zcull_tile_tb \
	    -P zcull_tile_tb.LANES=2 $(addprefix $$folder/,$(TILE_RTL)) $(TILE_BENCH_MODELS) \
	    > $$folder/compile.log 2>&1 || { cat $$folder/compile.log; exit 1; }; \
	  $(TILE_BENCH_RUN) $$folder/tile_bench.vvp +case=tile_two > $$folder/tile_bench.log; \
	  echo "$$name:"; grep -m 3 '^mismatch' $$folder/tile_bench.log; tail -n 1 $$folder/tile_bench.log; \
	  grep -q '^mismatch cycle [0-9]* triangle [0-9]*: res_' $$folder/tile_bench.log || exit 1; \
	  ! grep -q '^error:' $$folder/tile_bench.log || exit 1; \
	  tail -n 1 $$folder/tile_bench.log | grep -qx 'TILE BENCH FAIL' || exit 1; \
	done
