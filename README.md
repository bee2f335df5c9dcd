# Johor-ZCULL

Johor-ZCULL is the lens-matched depth cull and bin unit of an XR headset GPU.
It takes clip-space triangles from the clipper, projects them into the four
w-scaled quadrants of each eye, bounds their footprint in 32 x 32-pixel bins,
culls those that lie behind a two-level far-depth buffer, and sends one bin
record a triangle to the binner, in input order per view. It is built on
ASAP7 at 1.0 GHz as eight hardened quadrant tiles (`zcull_tile`) under a top
level (`zcull`) with fifteen SRAM macros.

![Top level after placement, run top-place-2](runs/top_place.png)

The design is **not signed off**. It is placed at full size at both levels.
The tile is routed and streamed to GDS once (run tile-route-1): routing,
antennas and LVS pass in `signoff`, while setup at SS (-195.5 ps), eight M5
spacing markers and two unbuffered wake ports fail. The top is placed with
WNS -81.1 ps at SS on three tile scan outputs (run top-place-2). The whole
`signoff` run at both levels is open (see Status).

## Targets

Each figure names the run that produced it and that run's commit. The runs
are in `runs/runs.rst`. SS is 0.63 V and 100 C, with OCV.

| target | limit | measured | run (commit) |
|---|---|---|---|
| clock, tile, setup at SS | 1.0 GHz, WNS >= 0 | -48.6 ps placed (ideal clocks); -195.5 ps routed, extracted, by `signoff` | tile-place-1 (3f276d1), tile-route-1 (5a4153f) |
| clock, top, setup at SS | 1.0 GHz, WNS >= 0 | -81.1 ps placed, ideal clocks, tiles by their placed view (run 1's +9.3 ps came from a wrong tile view) | top-place-2 (5a4153f) |
| hold at FF, tile | >= 0 | +4.4 ps routed, extracted, by `signoff` | tile-route-1 (5a4153f) |
| throughput, lower view | >= 320 triangles per kcycle | 333 | mutants-2 (4739349) |
| latency, uncontended | <= 40 clocks | 34 | mutants-2 (4739349) |
| tile utilization | 60% | 56.1% after placement | tile-place-1 (3f276d1) |
| channels between tiles | <= 12 um | 10.2 um | top-place-2 (5a4153f) |
| SLVT share | <= 28% of cells | tile 14.1%, top 0.1% | tile-place-1 (3f276d1), top-place-2 (5a4153f) |
| flops behind clock gates | >= 90% | tile 99.98%, top 99.92% | tile-place-1 (3f276d1), top-place-2 (5a4153f) |
| static IR drop | <= 2% per rail (1.5% top, 0.5% tile) | top grid estimate 1.21% (own estimate, not signoff) | top-place-2 (5a4153f) |
| idle power / full load | <= 15% | not measured | - |
| one-quadrant power / full load | <= 40% | not measured | - |
| tile cells | 28,000 planned, 56,000 ceiling | 42,529 at synthesis | lanes-1 (bbc00a8) |
| top cells | 14,000 planned, 28,000 ceiling | 18,706 at synthesis, 24,429 placed | top-place-2 (5a4153f) |
| bench mutants | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 | mutants-2 (4739349) |

## Status

Closed: specification and interface, reference model with its property test,
protocol models, RTL of both levels at full size, the self-checking bench
(twelve runs, all passing on the RTL, with 29 of 30 and 17 of 20
mutants caught), constraints for both modes at both
levels, and the flow to placement for both levels.

Open, each listed in `signoff/pending` or `tb/pending` with its figure:

- the tile's setup at SS, its M5 spacing markers and wake-port buffers, and
  every check not yet run on it (gate-level simulation, equivalence,
  structure, crossings, power, IR),
- the top's scan outputs of tiles 5 to 7 in ``func`` (-81.1 ps placed), and
  its clock tree, routing, GDS and every sign-off check after placement,
- IR drop as the levels add, power ratios, flat timing, the scan shift
  simulation and the four-state reset check,
- coverage, which joins CI at RTL freeze; the RTL is not frozen.

The tile is 52% over its planned cell count, because the interval datapath
takes two products for every bound. The outline and die were derived again
from it (about 832 x 185 um against the planned 720 x 160 um). The tile's
worst placed paths are three datapath stages of 27 to 32 logic levels.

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

It runs `signoff` on the lock, design, bench and mutation checks, the
reference model tests, the tile's flow to global placement with its early
sign-off and floorplan checks, and the top's synthesis with its early
sign-off. Other targets: `make place-tile`, `make place-top`,
`make lanes-trial`, `make model` (protocol models, outside CI) and
`make model-test`.

Tools needed, all as installed on the build machine: `signoff` (the
project's sign-off command), OpenROAD and OpenSTA, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, the OpenROAD flow scripts' ASAP7
platform at `$FLOW_HOME/platforms/asap7`, Python 3.11, and Debian's `rumur`
for `make model`. The build folder `build/` may be a link to a cache folder.
