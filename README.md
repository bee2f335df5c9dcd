# Johor-ZCULL

Johor-ZCULL is the lens-matched depth cull and bin unit of an XR headset GPU.
It takes clip-space triangles from the clipper, projects them into the four
w-scaled quadrants of each eye, bounds their footprint in 32 x 32-pixel bins,
culls those that lie behind a two-level far-depth buffer, and sends one bin
record a triangle to the binner, in input order per view. It is built on
ASAP7 at 1.0 GHz as eight hardened quadrant tiles (`zcull_tile`) under a top
level (`zcull`) with fifteen SRAM macros.

![Top level after detailed routing, run top-route-10](runs/top_route_10.png)

The design is **not signed off**. The tile is signed off: its whole `signoff` run
ends in SIGNOFF PASS (run tile-signoff-3, commit 88cf915), after an ECO
that swapped 71 cells of the failing paths to SLVT on the routed database.
`make signoff` rebuilt it from a clean clone to the same netlist and views,
byte for byte, and its sign-off passed again (tile-signoff-4,
make-signoff-2). The top was routed from the same clean clone with no
router violation and streamed to GDS with the tiles merged (run
top-route-10, commit d3ab6ac). Its whole `signoff` run ends in SIGNOFF FAIL
(top-signoff-3): setup meets (+7.1 ps), DRC is clean and there are no
shorts, but hold misses by 30.8 ps, one net is open at a FIFO bank's pin
(which also fails parasitics), IR drop is 5.17%, clock slew, port skew and
data slew miss, and the record's figures moved. Each miss is in
`signoff/pending` and in `runs/make_signoff_2.rst`.

| target | limit | measured | run (commit) |
|---|---|---|---|
| clock, tile, setup at SS | 1.0 GHz, WNS >= 0 | +6.7 ps routed after the ECO, extracted, by `signoff` (-24.4 ps before it) | tile-signoff-3 (88cf915), tile-signoff-2 (5836d94) |
| clock, top, setup at SS | 1.0 GHz, WNS >= 0 | +7.1 ps routed after the threshold swaps, extracted, by `signoff`; -27.5 ps at global route | top-signoff-3 (d3ab6ac), top-groute-10 (5f6c05b) |
| hold, tile | >= 0 | +3.8 ps at FF, routed, by `signoff` | tile-signoff-3 (88cf915) |
| hold, top | >= 0 | -30.8 ps at SS, -19.6 ps at FF, routed, by `signoff` (a tile's fine request into its fine controller); +5.1 ps after the repair stage, whose routing stopped | top-signoff-3 (d3ab6ac), make-signoff-2 |
| static IR drop, top | 1.5% | 5.17% VSS, 3.32% VDD by `signoff`, at the FIFO banks | top-signoff-3 (d3ab6ac) |
| flat timing, both levels | WNS >= 0 | func setup -81.4 ps at SS (tile 7's root gate, through `bc_param_valid_1[3]`), hold -10.4 ps at SS and -8.8 ps at FF; shift hold -10.4 ps and -8.8 ps with every register clocked (own check, both routed netlists) | own-checks-3 (d3ab6ac; shift at 52dcbb9) |
| scan shift, all chains | pass | 16 of 16 top chains, 2 of 2 tile chains, on the final netlists | own-checks-3 (d3ab6ac) |
| DRC and LVS, top | clean | DRC clean (323 of 1,615 windows drawn); LVS no shorts, 1 open net at FIFO bank 0's `raddr_in[5]` | top-signoff-3 (d3ab6ac) |
| throughput, lower view | >= 320 triangles per kcycle | 333 | ci-e41f17f (e41f17f) |
| latency, uncontended | <= 40 clocks | 34 | ci-e41f17f (e41f17f) |
| tile utilization | 60% | 58.4% routed, without fill | tile-route-2 (5836d94) |
| channels between tiles | <= 12 um | 10.044 um | own-checks-3 (d3ab6ac) |
| SLVT share | <= 28% of cells | tile 12.77%, top 1.74%, block 11.99% | own-checks-3 (d3ab6ac) |
| flops behind clock gates | >= 90% | tile 99.98%, top 99.32%, block 99.85% | own-checks-3 (d3ab6ac) |
| static IR drop, tile | 0.5% | 0.20% by `signoff` | tile-signoff-3 (88cf915) |
| static IR drop as the levels add | <= 2% per rail | 2.91% VDD (20.36 mV at u_tile_3) and 2.87% VSS, tile's own drop plus the top's at its pins (own check, routed, fails) | own-checks-3 (d3ab6ac netlists, run at 9f06615) |
| idle power / full load | <= 15% | 3.40% (gate-level activity on both routed netlists with their SPEF, TT) | own-checks-3 (d3ab6ac) |
| one-quadrant power / full load | <= 40% | 28.99% (same) | own-checks-3 (d3ab6ac) |
| tile cells | 28,000 planned, 56,000 ceiling | 42,928 at synthesis, 50,049 routed | tile-route-2 (5836d94) |
| top cells | 14,000 planned, 28,000 ceiling | 18,723 at synthesis (the ceiling's netlist, by `signoff`); 30,163 routed, with the clock tree and hold buffers | top-signoff-3 (d3ab6ac) |
| bench mutants, top | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 | ci-e41f17f (e41f17f) |
| bench mutants, tile | 26 of 30, 14 of 20 | 27 of 30, 16 of 20 | mutants-3 (e41f17f) |
| coverage | 90% lines and branches | top 100% and 99.7%; tile 100% and 100% | ci-e41f17f (e41f17f); tile-signoff-3 (88cf915) |

## Status

Closed: specification and interface, reference model with its property
test, protocol models, RTL of both levels at full size, the self-checking
bench (twelve runs), coverage and mutants in CI, constraints for both modes
at both levels, the flow to placement for both levels with WNS within 50 ps
at SS, the tile from synthesis to GDS with a whole sign-off that passes,
the top from synthesis to GDS with whole sign-offs (they fail), `make
signoff` from a clean clone to both levels' GDS, both sign-offs and the own
checks (make-signoff-2, in two passes, see below), and the project's own
checks (scan shift, four-state reset, flat timing,
shares, utilization, power ratios, IR by level), each shown failing once on
a bad input.

The RTL was frozen at commit 2759f42. A later RTL change needs a reason
from a report, a review or a failing test, named in its commit. Two have been
made since, both called for by top-signoff-1:

- each tile's `scan_in` is driven through an AND with `scan_en`, because the
  sign-off equivalence and RTL checks found the 16 tile `scan_in` pins,
  which the layout's chain stitch rewires, different from the RTL in
  functional mode;
- each broadcast trunk keeps the OR of its valids in a register of its own
  for its clock gate's enable, because that enable held every tile's valid
  register at the centre, and tile 7's valid input missed setup by 60.2 ps
  about 400 um away.

Open, each listed in `signoff/pending` with its figure (top-signoff-3 and
own-checks-3, from make-signoff-2 at d3ab6ac):

- the top's hold after routing, -30.8 ps at SS on a tile's fine request.
  The repair stage took it to +5.1 ps with nine buffers, but its router
  stopped on a pin that had lost its access point (DRT-1231), so the
  finish takes the threshold swaps' database unless `TOP_REPAIR=1`;
- one open net, from a buffer to FIFO bank 0's `raddr_in[5]`, though the
  router ended with no violation. It fails routing, LVS and parasitics;
- the top's static IR drop, 5.17% against its 1.5% share, at the FIFO
  banks, whose causes are read in `runs/make_signoff_2.rst`;
- port skew 109.4 ps, clock slew 190.1 ps at TT on 60 clock pins, and 107
  data pins over the 200 ps slew limit at SS;
- equivalence and RTL checks on the 16 tile `scan_in` pins that the chain
  stitch rewires, now gated in the RTL (4ec793f) but not yet run on a
  layout;
- the sign-off record, whose setup and hold figures moved since
  top-signoff-1;
- flat timing across both levels: setup -81.4 ps at SS into tile 7's root
  gate, which the tile's view hides; the trunk's new enable register
  (14c915e) is meant for it but is not yet run on a layout. The drop as the
  levels add is over 2%.

Main after d3ab6ac holds two RTL changes and the own check's shift mode,
which make-signoff-2 did not run. Their top was taken to global route
(run 11): setup +0.8 ps, TNS 0, hold -26.5 ps.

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
`make place-top`, `make cts-top`, `make groute-top`, `make route-top`,
`make finish-top` (through its ECO stages `make eco-top`, threshold swaps,
and `make repair-top`, setup and hold repair with the changed nets routed
again, which the finish takes only with `TOP_REPAIR=1`),
the own checks (`make scan-shift-tile scan-shift-top four-state flat-timing
shares utilization power-ratios ir-levels`, and `make scan-shift-bad
four-state-bad measure-bad` for their bad inputs), `make signoff` (both
levels to GDS, both sign-off runs and the own checks, outside CI; the tile's
sign-off runs beside the top's flow and the own checks beside the top's
sign-off, with their logs in `build/logs/`),
`make model` (protocol models, outside CI) and `make model-test`.

Tools needed, all as installed on the build machine: `signoff` (the
project's sign-off command), OpenROAD and OpenSTA, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, the OpenROAD flow scripts' ASAP7
platform at `$FLOW_HOME/platforms/asap7`, Python 3.11, and Debian's `rumur`
for `make model`. The build folder `build/` may be a link to a cache folder.
