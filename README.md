# Johor-ZCULL

Johor-ZCULL is the lens-matched depth cull and bin unit of an XR headset GPU.
It takes clip-space triangles from the clipper, projects them into the four
w-scaled quadrants of each eye, bounds their footprint in 32 x 32-pixel bins,
culls those that lie behind a two-level far-depth buffer, and sends one bin
record a triangle to the binner, in input order per view. It is built on
ASAP7 at 1.0 GHz as eight hardened quadrant tiles (`zcull_tile`) under a top
level (`zcull`) with fifteen SRAM macros.

![Top level after placement, run top-place-2](runs/top_place.png)

The design is **not signed off**. The tile is signed off: its whole `signoff` run
ends in SIGNOFF PASS (run tile-signoff-3, commit 88cf915), after an ECO
that swapped 71 cells of the failing paths to SLVT on the routed database.
The top is placed with WNS +11.6 ps at SS (run top-place-4), its clock tree
is built and it is globally routed without overflow (run top-groute-6), but
it misses setup and hold at the fine SRAMs' write pins and is not yet
routed in detail, so none of its sign-off checks after placement has run.

## Targets

Each figure names the run that produced it and that run's commit. The runs
are in `runs/runs.rst`. SS is 0.63 V and 100 C, with OCV.

| target | limit | measured | run (commit) |
|---|---|---|---|
| clock, tile, setup at SS | 1.0 GHz, WNS >= 0 | +6.7 ps routed after the ECO, extracted, by `signoff` (-24.4 ps before it) | tile-signoff-3 (88cf915), tile-signoff-2 (5836d94) |
| clock, top, setup at SS | 1.0 GHz, WNS >= 0 | +11.6 ps placed, ideal clocks; -17.3 ps after the tree; -287.4 ps at global route, after 1,949 hold buffers | top-place-4 (2759f42), top-cts-5 (ad36c91), top-groute-6 (ec83938) |
| hold, tile | >= 0 | +3.8 ps at FF, routed, by `signoff` | tile-signoff-3 (88cf915) |
| hold, top | >= 0 | -271.5 ps at FF after the tree (fine SRAM write data); -30.1 ps at global route | top-cts-5 (ad36c91), top-groute-6 (ec83938) |
| throughput, lower view | >= 320 triangles per kcycle | 333 | ci-e41f17f (e41f17f) |
| latency, uncontended | <= 40 clocks | 34 | ci-e41f17f (e41f17f) |
| tile utilization | 60% | 58.4% routed, without fill | tile-route-2 (5836d94) |
| channels between tiles | <= 12 um | 10.044 um | own-checks-1 on top-place-4 (3a09d79) |
| SLVT share | <= 28% of cells | tile 12.63%, top 0.00%, block 11.92% | own-checks-1 on tile-route-2 and top-place-4 (3a09d79) |
| flops behind clock gates | >= 90% | tile 99.98%, top 99.32%, block 99.85% | own-checks-1 on tile-route-2 and top-place-4 (3a09d79) |
| static IR drop, tile | 0.5% | 0.20% by `signoff` | tile-signoff-3 (88cf915) |
| static IR drop as the levels add | <= 2% per rail | 1.90% (own check on the first routed tile and the placed top) | own-checks-1 on tile-route-1 and top-place-2 (14e77e8) |
| idle power / full load | <= 15% | 2.85% (gate-level activity, first routed tile, placed top) | own-checks-1 on tile-route-1 and top-place-2 (14e77e8) |
| one-quadrant power / full load | <= 40% | 29.64% (same) | own-checks-1 on tile-route-1 and top-place-2 (14e77e8) |
| tile cells | 28,000 planned, 56,000 ceiling | 42,928 at synthesis, 50,049 routed | tile-route-2 (5836d94) |
| top cells | 14,000 planned, 28,000 ceiling | 23,831 placed; 36,732 at global route with the clock tree and hold buffers (over the ceiling) | top-place-4 (2759f42), top-groute-6 (ec83938) |
| bench mutants, top | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 | ci-e41f17f (e41f17f) |
| bench mutants, tile | 26 of 30, 14 of 20 | 27 of 30, 16 of 20 | mutants-3 (e41f17f) |
| coverage | 90% lines and branches | top 100% and 99.7%; tile 100% and 100% | ci-e41f17f (e41f17f); tile-signoff-3 (88cf915) |

## Status

Closed: specification and interface, reference model with its property
test, protocol models, RTL of both levels at full size, the self-checking
bench (twelve runs), coverage and mutants in CI, constraints for both modes
at both levels, the flow to placement for both levels with WNS within 50 ps
at SS, the tile from synthesis to GDS with a whole sign-off that passes,
and the project's own checks (scan shift, four-state reset, flat timing,
shares, utilization, power ratios, IR by level), each shown failing once on
a bad input.

The RTL is frozen at commit 2759f42, its last change. A later RTL change
needs a reason from a report, a review or a failing test, named in its
commit.

Open, each listed in `signoff/pending` with its figure:

- the top's SRAM clocks: the fine SRAMs hang on delay chains tuned at SS,
  which are late at FF, so their write pins miss hold after the tree
  (-271.5 ps) and the hold buffers then push them into setup;
- the top's setup at global route (-287.4 ps, the update input port paths
  and the fine SRAM write data), its cell count (36,732 against 28,000),
  and its detailed routing, GDS and every sign-off check after placement;
- flat timing, scan shift and power on the routed top;

The tile is 52% over its planned cell count, because the interval datapath
takes two products for every bound. The outline and die were derived again
from it (about 832 x 185 um against the planned 720 x 160 um).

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
`make place-top`, `make cts-top`, `make groute-top`, `make finish-top`,
the own checks (`make scan-shift-tile scan-shift-top four-state flat-timing
shares utilization power-ratios ir-levels`, and `make scan-shift-bad
four-state-bad measure-bad` for their bad inputs), `make signoff` (both
levels to GDS, both sign-off runs and the own checks, outside CI),
`make model` (protocol models, outside CI) and `make model-test`.

Tools needed, all as installed on the build machine: `signoff` (the
project's sign-off command), OpenROAD and OpenSTA, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, the OpenROAD flow scripts' ASAP7
platform at `$FLOW_HOME/platforms/asap7`, Python 3.11, and Debian's `rumur`
for `make model`. The build folder `build/` may be a link to a cache folder.
