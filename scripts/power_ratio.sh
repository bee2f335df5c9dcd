#!/bin/bash
# ============================================================================
# power_ratio.sh
# Gate-level activity runs and the power ratios
# ============================================================================

set -euo pipefail
cd "$(dirname "$0")/.."
out=${MEASURE_DIR:?MEASURE_DIR is not set}/gates
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

# ---------------------------------------------------------------- build
# Cell models come from the kit's TT Liberty. Yosys does not read the clock
# gate's state table, so the ICG model is written here. The kit's SRAM model
# ORs each write into the old word, which is corrected in a copy.
build() {
  : "${TOP_NETLIST:?}" "${TILE_NETLIST:?}"
  mkdir -p "$out"
  local commands=""
  for flavour in LVT RVT SLVT; do
    for group in AO INVBUF OA SIMPLE SEQ; do
      for lib in "$lib_dir"/asap7sc7p5t_${group}_${flavour}_TT_nldm_2*.lib*; do
        commands+="read_liberty -ignore_miss_func $lib; "
      done
    done
  done
  yosys -q -p "$commands write_verilog -noattr $out/cells.v"

  # The tile keeps ICGx1; the top's gates are swapped to ICGx4 before its
  # tree, and some to other flavours after routing (flow/zcull/skew.tcl).
  : > "$out/clock_gate.v"
  for gate in ICGx1_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx4_ASAP7_75t_L ICGx4_ASAP7_75t_SL; do
    cat >> "$out/clock_gate.v" <<EOF
module $gate (output GCLK, input ENA, input SE, input CLK);
  reg enable_latch;
  always @(CLK or ENA or SE) if (!CLK) enable_latch <= ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
EOF
  done
  sed 's/(wd_in) | (mem\[addr_in\])/wd_in/' "$FLOW_HOME/platforms/asap7/verilog/fakeram_256x64.v" > "$out/fakeram_256x64.v"
  grep -q 'mem\[addr_in\] <= wd_in;' "$out/fakeram_256x64.v"

  # Fill, decap and tap cells have no ports and no model.
  local filler='^ *(FILLER|DECAP|TAPCELL)[A-Za-z0-9_]* [^ ]+ \(\);'
  grep -vE "$filler" "$TILE_NETLIST" > "$out/tile.v"
  grep -vE "$filler" "$TOP_NETLIST" > "$out/top.v"

  # The model is about 750 MB of C++. Grouped by default into two units of
  # over 150 MB each, optimized for size, it compiles far too slowly, so each
  # file is compiled alone and at a lower optimization.
  local start=$SECONDS
  verilator --binary --timing -Wno-fatal --trace-saif --top-module power_bench \
    -Mdir "$out/obj" -o bench -j 2 --build-jobs 2 --output-groups 0 \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
    rtl/zcull_pkg.sv "$out/cells.v" "$out/clock_gate.v" "$out/fakeram_256x64.v" rtl/fakeregfile_64x64.sv \
    "$out/tile.v" "$out/top.v" tb/zcull_tb.sv scripts/power_ratio.sv > "$out/build.log" 2>&1
  cp "$out/obj/bench" "$out/bench"
  echo "gate-level bench built in $((SECONDS - start)) s"
}

# ---------------------------------------------------------------- run
# A run that does not pass gives no activity.
run() {
  local test=$1
  local start=$SECONDS
  "$out/bench" +test="$test" +period_ns=1 +saif="$MEASURE_DIR/power_$test.saif.part" > "$out/$test.log" 2>&1 || true
  echo "$test ran on gates in $((SECONDS - start)) s"
  grep -E '^(FIGURE|BENCH)' "$out/$test.log" || true
  if [ "$(grep -E '^BENCH' "$out/$test.log" | tail -1)" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$out/$test.log"; then
    echo "power_ratio: $test did not pass on gates, see $out/$test.log"
    exit 1
  fi
  # The package's parameters follow the bench as a second top scope, which
  # OpenROAD's SAIF reader rejects, so that scope is dropped.
  awk '/^ \(INSTANCE zcull_pkg$/ { skip = 1 } !skip { print } skip && /^ \)$/ { skip = 0 }' \
    "$MEASURE_DIR/power_$test.saif.part" > "$MEASURE_DIR/power_$test.saif"
  rm "$MEASURE_DIR/power_$test.saif.part"
}

# ---------------------------------------------------------------- verdict
figure() {
  local value
  value=$(sed -n 's/^POWER standard_cells_mw \([0-9.eE+-]*\)$/\1/p' "$MEASURE_DIR/power_$1.txt" 2>/dev/null)
  if [ -z "$value" ]; then
    echo "power_ratio: no power figure in $MEASURE_DIR/power_$1.txt" >&2
    return 1
  fi
  echo "$value"
}

verdict() {
  local idle_max_pct=15
  local onequad_max_pct=40
  if [ -n "${MEASURE_CASE:-}" ]; then
    source "$MEASURE_CASE"
  fi
  local workload onequad idle
  if ! workload=$(figure workload) || ! onequad=$(figure onequad) || ! idle=$(figure idle); then
    echo "MEASURE FAIL  run              error"
    exit 1
  fi
  awk -v workload="$workload" -v onequad="$onequad" -v idle="$idle" \
      -v idle_max="$idle_max_pct" -v onequad_max="$onequad_max_pct" 'BEGIN {
    printf "%-24s %10.3f\n", "workload_mw", workload
    printf "%-24s %10.3f\n", "onequad_mw", onequad
    printf "%-24s %10.3f\n", "idle_mw", idle
    failed = 0
    if (workload <= 0) {
      print "MEASURE FAIL  run              no workload power"
      exit 1
    }
    idle_pct = 100 * idle / workload
    onequad_pct = 100 * onequad / workload
    verdict = idle_pct <= idle_max ? "PASS" : "FAIL"
    failed += verdict == "FAIL"
    printf "MEASURE %-4s  %-16s %8.2f  limit <= %s%%\n", verdict, "idle_ratio", idle_pct, idle_max
    verdict = onequad_pct <= onequad_max ? "PASS" : "FAIL"
    failed += verdict == "FAIL"
    printf "MEASURE %-4s  %-16s %8.2f  limit <= %s%%\n", verdict, "onequad_ratio", onequad_pct, onequad_max
    exit failed > 0
  }'
}

"$@"
