# Johor-ZCULL

Johor-ZCULL is the lens-matched depth cull and bin unit of an XR headset GPU.
It takes clip-space triangles from the clipper, projects them into the four
w-scaled quadrants of each eye, bounds their footprint in 32 x 32-pixel bins,
culls those that lie behind a two-level far-depth buffer, and sends one bin
record a triangle to the binner, in input order per view. It is built on
ASAP7 at 1.0 GHz as eight hardened quadrant tiles (`zcull_tile`) under a top
level (`zcull`) with fifteen SRAM macros.

![Top level after detailed routing and the routed stages, run 20](runs/top_route_20.png)

Run 20 is the design's current layout. `make signoff` in a clean clone of
118d98f (make-signoff-3) gives SIGNOFF PASS at both levels, the tile's 28
checks and the top's 30, with every register timed in both modes, and
every own check that it runs passes. Its build folder held run 20's
stages, built in that clone from committed files (the tile and the top to
the finish at e9b11ff and fbc6d50, the port registers' stage and the
finish at 83dae84), each stamped with the content of its inputs and its
command line, so the run rebuilt none of them and wrote only the hand-off
views again. The requirements count the design as signed off when one
`make signoff` rebuilds every level from a clean checkout and passes; no
single run has yet rebuilt both levels from an empty build folder, since
the top's stages alone take about seven hours, so by that definition the
sign-off is still open. The hand-off views under `handoff/`
are run 20's, with their manifest, from a clean tree. One own target is
missed and stands in `signoff/pending`: the top's views agree with its
flat layout within 10.5 ps, not 10, on register-to-output hold at SS
(handoff-compare-20, three attempts behind it). Both levels also pass
`signoff --release` (release-20); release 1.0 is not tagged while no
single run has rebuilt them from an empty build folder.

The shift constraints of both levels hold no clock gate's test enable
constant and time `scan_en` as a data input with the shift budget
(6672315), the hand-off constraints writer refuses a view with any
register left without a clock (13f5b04), flat timing reads the delivered
constraints as they are (3506536), and the top's `scan_en` is distributed
by a tree built by location (3259450). The figures below are run 20's,
from the runs named. The records are `runs/runs.rst` and, for the top's
layout up to run 19, `runs/top_run_19.rst`.

| target | limit | measured | run (commit) |
|---|---|---|---|
| clock, tile, setup at SS | 1.0 GHz, WNS >= 0 | +8.0 ps, both modes (shift +3.48 ns through `scan_en`), by `signoff` | tile-signoff-20r (2162647) |
| clock, top, setup at SS | 1.0 GHz, WNS >= 0 | +28.1 ps (+131.3 ps TT, +183.0 ps FF), by `signoff` through the tiles' views at 80 ps of input slew; shift +498.5 ps through `scan_en` | top-signoff-11 (9b4d268) |
| hold, tile | >= 0 | +25.0 ps at SS, +13.3 ps at TT, +4.9 ps at FF, both modes, 20,887 endpoints, by `signoff` | tile-signoff-20r (2162647) |
| hold, top | >= 0 | +1.9 ps at SS, +7.2 ps at TT, +5.0 ps at FF, both modes, 48,437 endpoints, by `signoff` | top-signoff-11 (9b4d268) |
| static IR drop, top | 1.5% | 1.06% (7.38 mV, VDD) by `signoff` | top-signoff-11 (9b4d268) |
| static IR drop, tile | 0.5% | 0.18% (1.27 mV) by `signoff` | tile-signoff-20r (2162647) |
| static IR drop as the levels add | <= 2% per rail (14 mV) | 9.61 mV VDD (1.37%) and 11.94 mV VSS (1.71%), the tile's own drop plus the top's at its pins (own check, routed) | own-checks-20 (83dae84) |
| port skew, top | 50 ps | 35.8 ps at SS, 39.8 ps at TT, 43.9 ps at FF, by `signoff` | top-signoff-11 (9b4d268) |
| clock slew, top, at TT | 60 ps | 55.2 ps, by `signoff` | top-signoff-11 (9b4d268) |
| data slew, top, at SS | 200 ps on the top's nets, 80 ps at the tiles' data inputs (the views' limit) | met on every pin, both modes, by `signoff` | top-signoff-11 (9b4d268) |
| flat timing, both levels | WNS >= 0 | setup +8.0 ps at SS and +183.0 ps at FF, hold +1.9 ps at SS and +4.9 ps at FF, both modes, every register clocked; across the tiles' edges setup +54.8 ps (SS), hold +31.2 ps (SS) and +6.3 ps (FF); `scan_en` in shift mode setup +498.5 ps and hold +61.1 ps at worst (own check on the delivered SDCs, both routed netlists) | own-checks-20 (83dae84) |
| scan shift, all chains | pass | 16 of 16 top chains and the tile's chains on the final netlists; four-state pass | own-checks-20 (83dae84) |
| DRC and LVS, top | clean | DRC clean by `signoff`'s deck; LVS clean (metal and vias traced to the cells' pins: the kit has no LVS deck) | top-signoff-11 (9b4d268) |
| throughput, lower view, views alternating in the stream | >= 320 triangles per kcycle | 333 | top-signoff-11 (9b4d268) |
| latency, uncontended | <= 40 clocks | 34 | top-signoff-11 (9b4d268) |
| tile utilization | 60% | 59.03% routed, without fill | own-checks-20 (83dae84) |
| channels between tiles | <= 12 um | 10.152 um | own-checks-20 (83dae84) |
| die area | tile <= 9,700 um2, top <= 160,000 um2 | tile 9,585.1 um2 (95.688 x 100.17 um), top 156,430 um2 (840.888 x 186.03 um) | tile-signoff-20r, top-signoff-11 |
| SLVT share | <= 28% of cells | tile 15.98%, top 5.92%, block 15.12% | own-checks-20 (83dae84) |
| flops behind clock gates | >= 90% | tile 99.93%, top 99.01%, block 99.75% | own-checks-20 (83dae84) |
| idle power / full load | <= 15% | 4.38%: 7.059 mW against 161.307 mW (gate-level activity on both routed netlists with their SPEF, TT) | make-signoff-3 (118d98f) |
| one-quadrant power / full load | <= 40% | 30.18%: 48.676 mW (same) | make-signoff-3 (118d98f) |
| tile cells | 28,000 planned, 56,000 ceiling | 42,909 at synthesis; 40,817 by `signoff`'s count (buffers and ties aside) | tile-signoff-20r (2162647) |
| top cells | 14,000 planned, 28,000 ceiling | 18,725 at synthesis (the ceiling's netlist, by `signoff`); 38,159 placed after run 20's repair | top-signoff-11 (9b4d268) |
| bench mutants, top | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | top-signoff-11 (9b4d268) |
| bench mutants, tile | 26 of 30, 14 of 20 | 27 of 30, 15 of 20 | tile-signoff-20r (2162647) |
| coverage | 90% lines and branches | top 100% and 99.7%; tile 100% and 100% | top-signoff-11; tile-signoff-20r |

## Status

Closed: specification and interface, reference model with its property
test, protocol models, RTL of both levels at full size, the self-checking
bench (twelve runs), the tile bench at both lane counts, coverage and
mutants in CI, constraints for both modes
at both levels, the tile from synthesis to GDS with a whole sign-off that
passes, the top from synthesis to GDS with a whole sign-off that passes (runs 15, 17, 19 and 20),
`make signoff` from a clean clone (make-signoff-2, run 10; make-signoff-3,
run 20, on stages built earlier in that clone), the project's own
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

Run 16 closed flat setup at the broadcast trunks' ends (-39.8 ps in run
15, +8.5 ps now): the tile's views measure their setup arcs at 80 ps of
input slew and hold every data input to it (28e48dc), and the top was laid
out again on them, with the port gates' lift read again on the new routes
(f8328e6) and the skew stage taught slew, launch-side and SS-hold swaps
(6f2ecf5 to 54b5730).

Run 17 closed the last failing item of the top's sign-off, one tile pin at
81.1 ps against the views' 80 ps, and the flat port hold at FF (-16.0 ps
in run 16, +2.7 ps now). The routed repair stage put a repeater on that
pin's net and delayed each tile's clock at FF, where the tiles' registers
had arrived 48.8 ps before the top's; its router, which had stopped twice
on a pin without access point (runs 17a and 17b), routed the changes in
one attempt once the tree's non-default rule was taken off for the route
(run 17d showed the router reading 1,520 spacing violations on its own
finished database under that rule), and a trim stage took tile 3's
clock buffers to SLVT for hold at its inputs (d0836c5, 7c5c3be).

Run 19 made the top's layout repeat: its tree, built three times (runs 18
and 18b, clean-16), and its global route, built twice (run 19,
clean-16), agree instance for instance and guide for guide, after the
port registers were balanced in name order (363d3e0), the clock cells
held during mirroring (f263e8e) and the branch clock nets' guides lifted
off M2 and M3 (8b57657). It signs off with hold +6.1 ps at FF, where run
17 had +0.05 ps (top-signoff-10).

Run 20 laid both levels out again with shift mode timed behind every
clock gate and `scan_en` timed, and closed flat setup on `scan_in[12]`
(-1.0 ps on run 19, +8.0 ps now, flat-20) and the top's port skew (66.6
ps at SS after the clock-flavour swaps, 35.8 ps after the port registers'
stage, top-signoff-11).

Open, each listed in the run record with its figure:

- the views against flat timing by class: the top's register-to-output
  hold at SS agrees within 10.5 ps on run 20's views (`tri_ready`, the
  view the more pessimistic; 13.1 ps on run 19's) against 10 ps
  (handoff-compare-20, 17 of 18 items pass; `signoff/pending`). The top's
  early paths out spread over 0.917 to 0.929 of the views' tables at SS
  (run 17), so that no one early derate holds every output within 10 ps
  without reading another kinder than its layout. Three attempts: the
  tile's 10% derate (24.2 ps, handoff-compare-7), the views written
  without input drivers (the inputs from 15.7 to 0.1 ps), the top's own
  derate of 0.915 (handoff-compare-8);
- the SRAM band gate (`u_fifo.u_band_gate.u_icg_sram`) hangs on the north
  trunk's root, ahead of the FIFO banks' clock delay buffers, so its
  enable, computed behind the band's own gate, has the period less about
  700 ps (+28.1 ps in run 20, the top's worst setup path); the delay
  belongs ahead of the gate;
- no single `make signoff` has rebuilt both levels from an empty build
  folder: the top's stages take about seven hours (detailed routing 2 h
  44 min on 8 threads), and a session ends at eight. Run 20 was built in
  a clean clone from committed files, stage by stage (tile and top to the
  finish at e9b11ff and fbc6d50, the port registers' stage and the finish
  at 83dae84), and every stage's stamp holds the content of its inputs and
  its command line, so a `make signoff` in that clone reruns none of them
  (make-signoff-3); release 1.0 is not tagged. A build from an empty
  folder in another clean clone (clean-17, default core settings) rebuilt
  run 20's tile with the same netlist, DEF, LEF and Liberty; its top
  stopped at global placement, and the folder was lost with its machine;
- the global router put the hand-built tile trunk (`tile_clock_root_net`)
  on M2 for 180.7 um in the third route of run 18's global route stage,
  although clock nets are given M4 to M7; the cause inside the router was
  not found (groute-probe-18). The stage moves such guides of branch
  clock nets up two layers after its last route (8b57657), but its own
  estimates still read the router's M2 route. With the tree's non-default
  rule on long branch clock nets before the first route the estimate and
  the route agree (groute-trial-20); that change is not in the flow.

- the four-state simulation of the tile's final netlist (`make
  four-state-tile`, not among the own checks of `make signoff`) leaves
  `bc_wake` and `cu_wake` unconnected, since its bench predates the wake
  ports, so it does not show what it was written for; it has not been run
  since run 1's netlist. The four-state check of the own checks runs on
  the whole RTL with every port driven.

The tile is 52% over its planned cell count, because the interval datapath
takes two products for every bound. The outline and die were derived again
from it (840.996 x 186.030 um against the planned 720 x 160 um).

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | the self-checking top-level bench and the tile bench at one and two lanes |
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
the reference model tests, the tile bench at one and two lanes with its bad
input (`make tile-bench tile-bench-bad`, Johor-ZCULL top-level testbench,
section 15), the tile's flow to global placement with its
early sign-off and floorplan checks, and the top's synthesis with its early
sign-off. Other targets: `make finish-tile` (the tile to GDS, through its
ECO stage `make eco-tile`),
`make abstract-tile` (its LEF and Liberty, one corner a session),
`make place-top`, `make cts-top`, `make groute-top`, `make route-top`,
`make finish-top` (through its ECO stages `make eco-top`, threshold swaps,
`make skew-top`, clock-flavour swaps, `make repair-top`, repeaters on
the nets over their slew limit and the tiles' clock lag at FF with the
changed nets routed again, and `make trim-top`, the lag trimmed by
flavour swaps where a tile's inputs miss hold; `TOP_REPAIR=0` leaves the
last two out; and `make ports-top`, the port registers' clock lag trimmed
by flavour swaps),
the own checks (`make scan-shift-tile scan-shift-top four-state flat-timing
shares utilization power-ratios ir-levels`, and `make scan-shift-bad
four-state-bad measure-bad` for their bad inputs), `make signoff` (both
levels to GDS, the hand-off views, the tile's sign-off and then the top's,
with the own checks beside them, outside CI, with their logs in
`build/logs/`; about nine hours on this machine by run 17's stage times, and it wants the whole
machine: the tile's route holds 14 GB and the top's 25 GB, and a tile route
beside two sign-off runs was stopped out of memory in clean-15),
`make handoff` (the views of both levels from their final databases, their
comparison with flat timing, the power figures and a manifest; `make
handoff-copy` puts the text views under `handoff/`),
`make model` (protocol models, outside CI) and `make model-test`.

Tools needed, all as installed on the build machine: `signoff` (the
project's sign-off command), OpenROAD and OpenSTA, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, the OpenROAD flow scripts' ASAP7
platform at `$FLOW_HOME/platforms/asap7`, Python 3.11, and Debian's `rumur`
for `make model`. The build folder `build/` may be a link to a cache folder.
