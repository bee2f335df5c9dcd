# Johor-ZCULL

Johor-ZCULL is the lens-matched depth cull and bin unit of an XR headset GPU.
It takes clip-space triangles from the clipper, projects them into the four
w-scaled quadrants of each eye, bounds their footprint in 32 x 32-pixel bins,
culls those that lie behind a two-level far-depth buffer, and sends one bin
record a triangle to the binner, in input order per view. It is built on
ASAP7 at 1.0 GHz as eight hardened quadrant tiles (`zcull_tile`) under a top
level (`zcull`) with fifteen SRAM macros.

![Top level after detailed routing, run 15](runs/top_route_15.png)

The design is **not signed off**, though both levels' whole `signoff` runs
now end in SIGNOFF PASS. The tile's does at commit d9623a3
(tile-signoff-7, on run 13's tile database), and its release run passes
(tile-release-7); a clean-clone `make finish-tile` rebuilt that tile
exactly (clean-tile-14). The top was laid out again in run 15 (ef4fd1b,
skew stage and finish at 1081199, views at 01579b8), and its whole
`signoff` run (top-signoff-7c, `--record`, at 68a413e) ends in
**SIGNOFF PASS**: 30 checks pass, setup +5.2 ps at SS and hold +3.1 ps at
FF at every mode and corner, port skew 36.3 ps at SS, clock slew 58.6 ps
at TT, IR drop 1.05%, DRC and LVS clean, mutants, levels and goals. What
stands between that and a signed-off design: the project's own flat timing
across the levels (own-checks-7) misses setup by 39.8 ps at the broadcast
trunks' ends, where the sign-off, which times the tiles through their
views, reads +5.2 ps. The tile's views are written at an ideal input slew,
and their setup arcs rise by about 20 ps at the middle tiles' 60 ps and
by 40 to 55 ps at the trunk ends' 124 to 160 ps (view-slew-13), so the
top's sign-off is optimistic on the tiles' inputs. The top's release run
(`--release`, top-release-7b, at a5f021c) ends in SIGNOFF PASS with 31
checks, as the tile's does (tile-release-7). The clean-clone `make signoff`
of both levels is not yet done, and release 1.0 is not made. The records are `runs/top_run_15.rst`
and `runs/runs.rst`.

| target | limit | measured | run (commit) |
|---|---|---|---|
| clock, tile, setup at SS | 1.0 GHz, WNS >= 0 | +8.5 ps routed after the ECO, extracted, by `signoff` | tile-signoff-7 (d9623a3, run 13 tile) |
| clock, top, setup at SS | 1.0 GHz, WNS >= 0 | +5.2 ps routed after 184 SLVT swaps and the clock-flavour swaps, by `signoff` through the tiles' views (optimistic on the tiles' inputs, see above); flat -39.8 ps | top-signoff-7c (run 15, 68a413e) |
| hold, tile | >= 0 | +5.1 ps, routed, by `signoff` | tile-signoff-7 (d9623a3, run 13 tile) |
| hold, top | >= 0 | +3.1 ps at FF, +12.6 ps at TT, +21.0 ps at SS, both modes, by `signoff` (-32.7 ps at FF in run 14) | top-signoff-7c (run 15, 68a413e) |
| static IR drop, top | 1.5% | 1.05% (7.34 mV, the worse rail) by `signoff` | top-signoff-7c (run 15) |
| static IR drop, tile | 0.5% | 0.18% by `signoff` | tile-signoff-7 (d9623a3, run 13 tile) |
| static IR drop as the levels add | <= 2% per rail (14 mV) | 9.61 mV VDD (1.37%) and 11.94 mV VSS (1.71%), the tile's own drop plus the top's at its pins (own check, routed) | own-checks-7 (run 15) |
| port skew, top | 50 ps | 36.3 ps at SS, 34.9 ps at TT, 35.4 ps at FF, by `signoff` (52.9 ps at SS in run 14) | top-signoff-7c (run 15) |
| clock slew, top, at TT | 60 ps | 58.6 ps, met | top-signoff-7c (run 15) |
| data slew, top, at SS | 200 ps | met | top-signoff-7c (run 15) |
| flat timing, both levels | WNS >= 0 | func setup -39.8 ps at SS (bc_data into tiles 7 and 0, the views' ideal input slew); hold -14.7 ps at FF at the `rst_n` port under the flat session's budgets; every path across the tiles' edges meets hold (+7.6 ps at FF) (own check, both routed netlists) | own-checks-7 (run 15) |
| scan shift, all chains | pass | 16 of 16 top chains (15 of 2,560 flops, one of 2,558) and the tile's chains on the final netlists; four-state pass | own-checks-7 (run 15) |
| DRC and LVS, top | clean | DRC clean on the 323 of 1,615 windows that `signoff` runs the deck on; LVS clean (metal and vias traced to the cells' pins: the kit has no LVS deck) | top-signoff-7c (run 15) |
| throughput, lower view | >= 320 triangles per kcycle | 333 | top-signoff-7c (run 15) |
| latency, uncontended | <= 40 clocks | 34 | top-signoff-7c (run 15) |
| tile utilization | 60% | 59.03% routed, without fill | own-checks-7 (run 15, run 13 tile) |
| channels between tiles | <= 12 um | 10.152 um | own-checks-7 (run 15) |
| die area | tile <= 9,700 um2, top <= 160,000 um2 | tile 9,585.1 um2 (95.688 x 100.17 um), top 156,430 um2 (840.888 x 186.03 um) | tile-signoff-7, top-signoff-6 |
| SLVT share | <= 28% of cells | tile 15.98%, top 2.22%, block 14.85% | own-checks-7 (run 15) |
| flops behind clock gates | >= 90% | tile 99.93%, top 99.01%, block 99.75% | own-checks-7 (run 15) |
| idle power / full load | <= 15% | 4.23%: 6.791 mW against 160.526 mW (gate-level activity on both routed netlists with their SPEF, TT) | own-checks-7 (run 15) |
| one-quadrant power / full load | <= 40% | 29.86%: 47.927 mW (same) | own-checks-7 (run 15) |
| tile cells | 28,000 planned, 56,000 ceiling | 42,909 at synthesis; 40,817 by `signoff`'s count (buffers and ties aside) | tile-signoff-7 (run 13 tile) |
| top cells | 14,000 planned, 28,000 ceiling | 18,725 at synthesis (the ceiling's netlist, by `signoff`); 36,524 at global route | top-signoff-7c, run 15 |
| bench mutants, top | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | top-signoff-7c (run 15) |
| bench mutants, tile | 26 of 30, 14 of 20 | 27 of 30, 15 of 20 | tile-signoff-7 |
| coverage | 90% lines and branches | top 100% and 99.7%; tile 100% and 100% | top-signoff-7c; tile-signoff-7 |

## Status

Closed: specification and interface, reference model with its property
test, protocol models, RTL of both levels at full size, the self-checking
bench (twelve runs), coverage and mutants in CI, constraints for both modes
at both levels, the tile from synthesis to GDS with a whole sign-off that
passes, the top from synthesis to GDS with a whole sign-off that passes (run 15),
`make signoff` from a clean clone (make-signoff-2, run 10), the project's own
checks, each shown failing once on a bad input, and the hand-off scripts
(`make handoff`, run handoff-1 on run 10's databases).

Run 12 closed the static drop, the open net at a FIFO bank's pin, the tile
`scan_in` pins in equivalence and RTL checks, and the clock nets that joined
the two bands. Run 13 closed the clock gates' enables from the tile's and
the mergers' inputs (wake ports, deda6cd), the merged reset copies, the
tile's views without wire delay (views from the SPEF, 7531204), the clock
pins over the slew limit, and 16 of the 18 data pins over it. Run 14 closed
the top's setup (a reset copy for each fine controller, e15612b), the data
slew and the port buffers (e15612b, e10f3bd), brought port skew from 74.2
to 52.9 ps by balancing the port registers after the tree, and made the
tile's views read the derates into their setup and hold arcs (bee6e08),
which brought the views within 11.1 ps of flat timing port by port on the
tile's own terms (compare-derate-13).

The RTL was frozen at commit 2759f42. A later RTL change needs a reason
from a report, a review or a failing test, named in its commit. Four have
been made since: 4ec793f and 14c915e (top-signoff-1), deda6cd (flat
timing of own-checks-4) and e15612b (top-signoff-5).

Run 15 brought the top to SIGNOFF PASS in its `--record` and `--release`
runs (top-signoff-7c, top-release-7b). It closed the top's hold at the
tiles' outputs into the mergers' gather registers (a hold round at the end of global route and clock-flavour
swaps after routing, ef4fd1b and 1081199) and port skew (port registers
balanced about the mean of all flops, and the late port gates lifted on the
global routes, ef4fd1b).

Open, each listed in `signoff/pending` or in the run record with its figure:

- flat setup -39.8 ps at the broadcast trunks' ends into tiles 0 and 7,
  where the views read +5.2 ps: the tile's views are written at an ideal
  input slew (view-slew-13). Views written at a stated input slew with that
  slew as a limit at the tiles' inputs, or broadcast register stages near
  the tiles, and a top laid out again on them, are the next step;
- flat hold -14.7 ps at FF at the `rst_n` port, under the port budgets
  that the flat session counts from both levels' registers;
- the views against flat timing by class (handoff-compare-4, 6 of 20 items);
- the clean-clone `make signoff` of both levels (the tile alone was
  rebuilt from a clean clone, clean-tile-14) and release 1.0.

The tile is 52% over its planned cell count, because the interval datapath
takes two products for every bound. The outline and die were derived again
from it (840.996 x 186.030 um against the planned 720 x 160 um).

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | the self-checking top-level bench |
| `model/` | Python reference model, property test, case generator; `model/protocol/` the Murphi models |
| `tests/cases/` | generated bench cases and the flow checks' bad inputs |
| `constraints/` | SDC by level and mode |
| `flow/` | the Tcl flow, by stage and block |
| `scripts/` | the project's own checks |
| `signoff/`, `designs/` | sign-off configurations and design descriptions |
| `doc/` | specification, interface, floorplan, integration, verification, review |
| `runs/` | run table, run records and layout pictures |

## Use

The test command, which CI runs, is

    bash .ci/run

It runs `signoff` on the lock, design, bench, mutation and coverage checks,
the reference model tests, the tile's flow to global placement with its
early sign-off and floorplan checks, and the top's synthesis with its early
sign-off. Other targets: `make finish-tile` (the tile to GDS, through its
ECO stage `make eco-tile`),
`make abstract-tile` (its LEF and Liberty, one corner a session),
`make place-top`, `make cts-top`, `make groute-top`, `make route-top`,
`make finish-top` (through its ECO stages `make eco-top`, threshold swaps,
and `make repair-top`, setup and hold repair with the changed nets routed
again, which the finish takes only with `TOP_REPAIR=1`),
the own checks (`make scan-shift-tile scan-shift-top four-state flat-timing
shares utilization power-ratios ir-levels`, and `make scan-shift-bad
four-state-bad measure-bad` for their bad inputs), `make signoff` (both
levels to GDS, the hand-off views, the tile's sign-off and then the top's,
with the own checks beside them, outside CI, with their logs in
`build/logs/`),
`make handoff` (the views of both levels from their final databases, their
comparison with flat timing, the power figures and a manifest; `make
handoff-copy` puts the text views under `handoff/`),
`make model` (protocol models, outside CI) and `make model-test`.

Tools needed, all as installed on the build machine: `signoff` (the
project's sign-off command), OpenROAD and OpenSTA, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, the OpenROAD flow scripts' ASAP7
platform at `$FLOW_HOME/platforms/asap7`, Python 3.11, and Debian's `rumur`
for `make model`. The build folder `build/` may be a link to a cache folder.
