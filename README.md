# Johor-ZCULL

Johor-ZCULL is the lens-matched depth cull and bin unit of an XR headset GPU.
It takes clip-space triangles from the clipper, projects them into the four
w-scaled quadrants of each eye, bounds their footprint in 32 x 32-pixel bins,
culls those that lie behind a two-level far-depth buffer, and sends one bin
record a triangle to the binner, in input order per view. It is built on
ASAP7 at 1.0 GHz as eight hardened quadrant tiles (`zcull_tile`) under a top
level (`zcull`) with fifteen SRAM macros.

![Top level after detailed routing, run top-route-12](runs/top_route_12.png)

The design is **not signed off**. The tile is signed off: its whole
`signoff` run ends in SIGNOFF PASS at commit 8cccd08 with the
specification's current limits, die area goal included (tile-signoff-6,
run 13, the first tile with the wake ports and with timing views read from
its SPEF). The top's figures below are still those of run 12 (commits
c0e07e8 to cf814c1) and its sign-off top-signoff-4, which ended in SIGNOFF
FAIL on setup (-1.6 ps), hold (-29.4 ps at tile outputs), port skew, clock
slew and data slew; run 13's top is being built on the new tile and RTL
(record: `runs/top_run_13.rst`). Flat timing across the levels failed in
own-checks-4 (run 12). A clean-clone CI run of ccd09bc passed 9 of 9 steps
(ci-ccd09bc).

| target | limit | measured | run (commit) |
|---|---|---|---|
| clock, tile, setup at SS | 1.0 GHz, WNS >= 0 | +8.5 ps routed after the ECO, extracted, by `signoff` | tile-signoff-6 (8cccd08, run 13) |
| clock, top, setup at SS | 1.0 GHz, WNS >= 0 | -1.6 ps on one endpoint, routed after 266 SLVT swaps, by `signoff`; +15.1 ps at global route | top-signoff-4 (run 12), top-groute-12 (fc2f819) |
| hold, tile | >= 0 | +5.1 ps, routed, after one LVT to RVT swap on a port buffer, by `signoff` | tile-signoff-6 (8cccd08, run 13) |
| hold, top | >= 0 | -28.4 ps at SS, -29.4 ps at FF, routed, by `signoff` (tile 3's outputs into the merger and fine controller) | top-signoff-4 (run 12) |
| static IR drop, top | 1.5% | 1.04% VDD (7.29 mV), 1.04% VSS (7.25 mV) by `signoff`, against 5.17% and 3.32% in top-signoff-3 | top-signoff-4 (run 12) |
| static IR drop, tile | 0.5% | 0.18% VDD, 0.16% VSS by `signoff` | tile-signoff-6 (8cccd08, run 13) |
| static IR drop as the levels add | <= 2% per rail (14 mV) | 9.61 mV VDD (1.37%) and 12.10 mV VSS (1.73%), the tile's own drop plus the top's at its pins (own check, routed) | own-checks-4 (run 12) |
| port skew, top | 50 ps | 120.8 ps at SS (4 sparse south registers) | top-signoff-4 (run 12) |
| clock slew, top, at TT | 60 ps | 105.8 ps on 7 of 7,829 pins | top-signoff-4 (run 12) |
| data slew, top, at SS | 200 ps | 255.5 ps on 18 pins | top-signoff-4 (run 12) |
| flat timing, both levels | WNS >= 0 | func setup -111.4 ps at SS (tile 0's free-clock reset register, root gates at -88.2 ps), hold -16.5 ps at SS and -36.3 ps at FF; shift hold +8.9 ps at SS and -0.7 ps at FF (own check, both routed netlists) | own-checks-4 (run 12) |
| scan shift, all chains | pass | 16 of 16 top chains on the final netlists | own-checks-4 (run 12) |
| DRC and LVS, top | clean | DRC clean (323 of 1,615 windows drawn); LVS clean, no open net | top-signoff-4 (run 12) |
| throughput, lower view | >= 320 triangles per kcycle | 333 | top-signoff-4 (run 12) |
| latency, uncontended | <= 40 clocks | 34 | top-signoff-4 (run 12) |
| tile utilization | 60% | 58.40% routed, without fill | own-checks-4 (run 12) |
| channels between tiles | <= 12 um | 10.044 um | own-checks-4 (run 12) |
| die area | tile <= 9,700 um2, top <= 160,000 um2 | tile 9,585.1 um2 (95.688 x 100.17 um), top 156,450 um2 (840.996 x 186.030 um, run 12) | tile-signoff-6, top-signoff-4 |
| SLVT share | <= 28% of cells | tile 12.77%, top 2.02%, block 11.91% | own-checks-4 (run 12) |
| flops behind clock gates | >= 90% | tile 99.98%, top 99.32%, block 99.85% | own-checks-4 (run 12) |
| idle power / full load | <= 15% | 3.53% (gate-level activity on both routed netlists with their SPEF, TT) | own-checks-4 (run 12) |
| one-quadrant power / full load | <= 40% | 29.20% (same) | own-checks-4 (run 12) |
| tile cells | 28,000 planned, 56,000 ceiling | 42,909 at synthesis; 40,817 by `signoff`'s count (buffers and ties aside) | tile-signoff-6 (8cccd08, run 13) |
| top cells | 14,000 planned, 28,000 ceiling | 18,723 at synthesis (the ceiling's netlist, by `signoff`); 34,926 at global route, of them 7,966 hold buffers | top-signoff-4, top-groute-12 |
| bench mutants, top | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 | top-signoff-4 (run 12) |
| bench mutants, tile | 26 of 30, 14 of 20 | 27 of 30, 15 of 20 | tile-signoff-6 (8cccd08, run 13) |
| coverage | 90% lines and branches | top 100% and 99.7%; tile 100% and 100% | top-signoff-4; tile-signoff-6 |

## Status

Closed: specification and interface, reference model with its property
test, protocol models, RTL of both levels at full size, the self-checking
bench (twelve runs), coverage and mutants in CI, constraints for both modes
at both levels, the tile from synthesis to GDS with a whole sign-off that
passes, the top from synthesis to GDS with whole sign-offs (they fail),
`make signoff` from a clean clone (make-signoff-2, run 10), the project's own
checks, each shown failing once on a bad input, and the hand-off scripts
(`make handoff`, run handoff-1 on run 10's databases).

Run 12 closed these misses of top-signoff-3 and own-checks-3: the static
drop at the top and as the levels add (grid of the floorplan document's
section 5.2, bump array registered with a VSS row over the FIFO banks), the open net at a FIFO bank's pin (no M5
supply shape over an SRAM pin column, checked in the floorplan), the sixteen
tile `scan_in` pins in equivalence and RTL checks (the RTL changes of
4ec793f and 14c915e through layout), and the clock nets that joined the two
bands (a root for each band, gates split by band, bounded clusters).

The RTL was frozen at commit 2759f42. A later RTL change needs a reason
from a report, a review or a failing test, named in its commit. Two have been
made since, both called for by top-signoff-1 (4ec793f, 14c915e).

Open, each listed in `signoff/pending` with its figure:

- hold at the tile outputs (-29.4 ps) and setup on one trunk endpoint
  (-1.6 ps). Setup fell 68 ps from global route to routing, and 6,266 of the
  7,966 hold buffers drive scan inputs, both read as the next run's causes.
  The routed repair stage (`make repair-top TOP_REPAIR=1`) has not yet
  routed to the end: its router stopped with DRT-1231 twice, and it now
  routes each attempt in a session of its own and retries;
- port skew and clock slew at four sparse ungated south registers, which the
  south band's tree reaches through wire buffers;
- eighteen data pins over the slew limit, which nothing repairs after
  global route;
- flat timing: the tile's inputs reach its root clock gate and its
  free-clock reset register through logic, which the tile's views hide.
  The fix at the cause, an early wake registered on the tile's free clock,
  is not made;
- the tile's views lack its wire delays: its abstract script extracts
  parasitics in the session, which leaves the timer's nets unannotated.
  Reading the final SPEF fixes it; the top must then be built again;
- the hand-off views are scripted (`make handoff`) but not committed, since
  they are to come from the closure's final databases.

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
levels to GDS, both sign-off runs and the own checks, outside CI; the tile's
sign-off runs beside the top's flow and the own checks beside the top's
sign-off, with their logs in `build/logs/`),
`make handoff` (the views of both levels from their final databases, their
comparison with flat timing, the power figures and a manifest; `make
handoff-copy` puts the text views under `handoff/`),
`make model` (protocol models, outside CI) and `make model-test`.

Tools needed, all as installed on the build machine: `signoff` (the
project's sign-off command), OpenROAD and OpenSTA, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, the OpenROAD flow scripts' ASAP7
platform at `$FLOW_HOME/platforms/asap7`, Python 3.11, and Debian's `rumur`
for `make model`. The build folder `build/` may be a link to a cache folder.
