# ============================================================================
# measure.mk
# Physical measurements that sign-off does not make
# ============================================================================

# ---------------------------------------------------------------- tools
# At most two jobs at once, on cores of their own.
MEASURE_CPUS ?= 12,14
MEASURE_DIR  ?= build/measure
TILE_DIR     ?= build/zcull_tile
TOP_DIR      ?= build/zcull
MEASURE_STA  := taskset -c $(MEASURE_CPUS) sta -no_init -no_splash -exit
MEASURE_OR   := taskset -c $(MEASURE_CPUS) openroad -no_init -exit

# ---------------------------------------------------------------- inputs
# The final views by default. The kit has one extraction rule set, so one
# SPEF serves every corner. CORNER in a SPEF path stands for SS, TT or FF.
# Until the top is routed, MEASURE_TOP=place takes its placed database, a
# netlist written from it and parasitics estimated from the placement.
MEASURE_TILE_NETLIST ?= $(TILE_DIR)/final.v
MEASURE_TILE_DB      ?= $(TILE_DIR)/final.odb
MEASURE_TILE_SPEF    ?= $(TILE_DIR)/final.spef
MEASURE_TILE_LIB_TT  ?= $(TILE_DIR)/zcull_tile_TT.lib
MEASURE_TOP_PLACE_DB ?= $(TOP_DIR)/place.odb
ifeq ($(MEASURE_TOP),place)
MEASURE_TOP_NETLIST  ?= $(MEASURE_DIR)/top_place.v
MEASURE_TOP_DB       ?= $(MEASURE_TOP_PLACE_DB)
MEASURE_TOP_SPEF     ?= $(MEASURE_DIR)/top_place.spef
MEASURE_TOP_IR_SPEF  ?=
else
MEASURE_TOP_NETLIST  ?= $(TOP_DIR)/final.v
MEASURE_TOP_DB       ?= $(TOP_DIR)/final.odb
MEASURE_TOP_SPEF     ?= $(TOP_DIR)/final.spef
MEASURE_TOP_IR_SPEF  ?= $(subst CORNER,TT,$(MEASURE_TOP_SPEF))
endif
MEASURE_SIGNOFF_CONFIG ?= signoff/zcull.toml
# The top's delivered constraints of each mode, as make handoff-views writes
# them; MODE stands for func or shift. Set it to handoff/zcull/zcull_MODE.sdc
# to time the committed views.
MEASURE_FLAT_SDC ?= build/handoff/zcull/zcull_MODE.sdc
MEASURE_CASE   ?=

MEASURE_ENV := env MEASURE_DIR=$(MEASURE_DIR) MEASURE_CASE=$(MEASURE_CASE) \
               TOP_NETLIST=$(MEASURE_TOP_NETLIST) TILE_NETLIST=$(MEASURE_TILE_NETLIST)

.PHONY: measure flat-timing shares utilization power-ratios ir-levels measure-bad top-place-views

measure: flat-timing shares utilization power-ratios ir-levels

# ---------------------------------------------------------------- placed top views
# The placed top has no netlist or SPEF file of its own, so both are written
# from its database, with wire parasitics estimated from the placement.
top-place-views: $(MEASURE_DIR)/top_place.v

$(MEASURE_DIR)/top_place.v: $(MEASURE_TOP_PLACE_DB)
	@mkdir -p $(MEASURE_DIR)
	printf '%s\n' 'source flow/common/kit.tcl' 'read_db $(MEASURE_TOP_PLACE_DB)' \
	  'foreach lib [concat [kit_liberty TT $$vt_repair] $$macro_libs [list $(MEASURE_TILE_LIB_TT)]] { read_liberty $$lib }' \
	  'source $$kit_dir/setRC.tcl' 'write_verilog $(MEASURE_DIR)/top_place.v' \
	  'estimate_parasitics -placement -spef_file $(MEASURE_DIR)/top_place.spef' \
	  > $(MEASURE_DIR)/top_place_views.tcl
	$(MEASURE_OR) $(MEASURE_DIR)/top_place_views.tcl > $(MEASURE_DIR)/top_place_views.log 2>&1

# ---------------------------------------------------------------- flat timing
# Each mode and corner runs in a session of its own. Every run is made
# before the target fails.
FLAT_RUNS := func:SS func:FF shift:SS shift:FF

flat-timing: $(MEASURE_TOP_NETLIST)
	@mkdir -p $(MEASURE_DIR)
	@failed=0; for run in $(FLAT_RUNS); do \
	  mode=$${run%%:*}; corner=$${run##*:}; \
	  echo "== flat timing, $$mode at $$corner"; \
	  $(MEASURE_ENV) MEASURE_MODE=$$mode MEASURE_CORNER=$$corner FLAT_SDC=$(subst MODE,$$mode,$(MEASURE_FLAT_SDC)) \
	    TOP_SPEF=$(subst CORNER,$$corner,$(MEASURE_TOP_SPEF)) TILE_SPEF=$(subst CORNER,$$corner,$(MEASURE_TILE_SPEF)) \
	    $(MEASURE_STA) scripts/flat_timing.tcl > $(MEASURE_DIR)/flat_$${mode}_$$corner.log 2>&1 || failed=1; \
	  grep -v '^Warning' $(MEASURE_DIR)/flat_$${mode}_$$corner.log; \
	done; exit $$failed

# ---------------------------------------------------------------- shares and utilization
shares: $(MEASURE_TOP_NETLIST)
	@mkdir -p $(MEASURE_DIR)
	$(MEASURE_ENV) $(MEASURE_STA) scripts/shares.tcl 2>&1 | grep -v '^Warning' | tee $(MEASURE_DIR)/shares.log

utilization:
	@mkdir -p $(MEASURE_DIR)
	env TILE_DB=$(MEASURE_TILE_DB) TOP_DB=$(MEASURE_TOP_DB) MEASURE_CASE=$(MEASURE_CASE) \
	  $(MEASURE_OR) scripts/utilization.tcl 2>&1 | tee $(MEASURE_DIR)/utilization.log

# ---------------------------------------------------------------- power ratios
# The testbench runs on the gate-level block, and each run's switching
# activity is read back onto the netlists with their parasitics at TT.
POWER_TESTS := workload onequad idle
POWER_SCOPE := power_bench/tb/dut
POWER_BENCH := $(MEASURE_DIR)/gates/bench

$(POWER_BENCH): $(MEASURE_TOP_NETLIST) $(MEASURE_TILE_NETLIST) scripts/power_ratio.sh scripts/power_ratio.sv tb/zcull_tb.sv
	env MEASURE_DIR=$(MEASURE_DIR) TOP_NETLIST=$(MEASURE_TOP_NETLIST) TILE_NETLIST=$(MEASURE_TILE_NETLIST) \
	  taskset -c $(MEASURE_CPUS) bash scripts/power_ratio.sh build

# The activity files are kept for the IR check. As intermediates of the
# ratios, make deleted them at the end of power-ratios, and ir-levels, run
# by make signoff in a make of its own, then had no activity to read.
.SECONDARY: $(foreach test,$(POWER_TESTS),$(MEASURE_DIR)/power_$(test).saif)

$(MEASURE_DIR)/power_%.saif: $(POWER_BENCH)
	env MEASURE_DIR=$(MEASURE_DIR) taskset -c $(MEASURE_CPUS) bash scripts/power_ratio.sh run $*

$(MEASURE_DIR)/power_%.txt: $(MEASURE_DIR)/power_%.saif scripts/power_ratio.tcl
	$(MEASURE_ENV) TOP_SPEF=$(subst CORNER,TT,$(MEASURE_TOP_SPEF)) TILE_SPEF=$(subst CORNER,TT,$(MEASURE_TILE_SPEF)) \
	  POWER_ACTIVITY=$< POWER_SCOPE=$(POWER_SCOPE) POWER_TILES=$(MEASURE_DIR)/power_$*_tiles.txt \
	  $(MEASURE_STA) scripts/power_ratio.tcl > $@.log 2>&1
	mv $@.log $@

power-ratios: $(foreach test,$(POWER_TESTS),$(MEASURE_DIR)/power_$(test).txt)
	env MEASURE_DIR=$(MEASURE_DIR) MEASURE_CASE=$(MEASURE_CASE) bash scripts/power_ratio.sh verdict

# ---------------------------------------------------------------- IR drop by level
IR_ENV := $(MEASURE_ENV) TILE_DB=$(MEASURE_TILE_DB) TILE_SPEF=$(subst CORNER,TT,$(MEASURE_TILE_SPEF)) TILE_LIB=$(MEASURE_TILE_LIB_TT) \
          TOP_DB=$(MEASURE_TOP_DB) TOP_SPEF=$(MEASURE_TOP_IR_SPEF) SIGNOFF_CONFIG=$(MEASURE_SIGNOFF_CONFIG) \
          POWER_ACTIVITY=$(MEASURE_DIR)/power_workload.saif POWER_SCOPE=$(POWER_SCOPE) \
          TILE_POWERS=$(MEASURE_DIR)/power_workload_tiles.txt

$(MEASURE_DIR)/ir_tile.txt: $(MEASURE_DIR)/power_workload.txt $(MEASURE_DIR)/power_workload.saif \
                            $(MEASURE_TILE_DB) scripts/ir_levels.tcl
	$(IR_ENV) IR_LEVEL=tile $(MEASURE_OR) scripts/ir_levels.tcl > $(MEASURE_DIR)/ir_tile.log 2>&1

ir-levels: $(MEASURE_DIR)/ir_tile.txt
	$(IR_ENV) IR_LEVEL=top $(MEASURE_OR) scripts/ir_levels.tcl > $(MEASURE_DIR)/ir_top.log 2>&1; \
	  status=$$?; grep -E '^(MEASURE|u_tile|worst|tile |top database|ir_levels:|V[DS]+ fed)' $(MEASURE_DIR)/ir_top.log; exit $$status

# ---------------------------------------------------------------- bad inputs
# Each case must make its check fail with the named item, flat timing in
# the mode given last (func by default).
MEASURE_BAD := flat-timing:measure_flat_missing_spef.tcl:annotation \
               flat-timing:measure_flat_shift_enable.tcl:clocked_shift_SS:shift \
               shares:measure_shares_gated.tcl:gated_tile \
               utilization:measure_utilization_channel.tcl:channel_u_tile_0_u_tile_1 \
               power-ratios:measure_power_idle.sh:idle_ratio \
               ir-levels:measure_ir_limit.tcl:ir_levels_VDD

measure-bad:
	@mkdir -p $(MEASURE_DIR)/bad
	@for bad in $(MEASURE_BAD); do \
	  target=$${bad%%:*}; rest=$${bad#*:}; case=$${rest%%:*}; rest=$${rest#*:}; \
	  item=$${rest%%:*}; mode=func; [ "$$rest" = "$$item" ] || mode=$${rest#*:}; \
	  log=$(MEASURE_DIR)/bad/$${case%.*}.log; \
	  if $(MAKE) --no-print-directory $$target MEASURE_CASE=tests/cases/$$case \
	       FLAT_RUNS=$$mode:SS > $$log 2>&1; then \
	    echo "$$case: $$target passed"; exit 1; \
	  elif grep -q "^MEASURE FAIL  $$item " $$log; then \
	    echo "$$case: $$target failed on $$item"; \
	  else \
	    echo "$$case: $$target failed without $$item"; exit 1; \
	  fi; \
	done
