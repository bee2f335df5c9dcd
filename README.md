# Johor-ZCULL

Johor-ZCULL is the lens-matched depth cull and bin unit of an XR headset GPU.
It takes clip-space triangles from the clipper, projects them into the four
w-scaled quadrants of each eye, bounds their footprint in 32 x 32-pixel bins,
culls those that lie behind a two-level far-depth buffer, and sends one bin
record a triangle to the binner, in input order per view. It is built on
ASAP7 at 1.0 GHz as eight hardened quadrant tiles (`zcull_tile`) under a top
level (`zcull`) with fifteen SRAM macros.

![Top level after detailed routing, run 16](runs/top_route_16.png)

The design is **not signed off**. The tile's whole `signoff` run ends in
SIGNOFF PASS (tile-signoff-8, at 3ce63e5, run 13's tile database with its
views written again at an 80 ps input slew), and so does its release run
on the same layout and views (tile-release-10, at 103a037, 29 passed); a
clean-clone `make finish-tile` rebuilt that tile exactly (clean-tile-14). The top was laid out again in run 16 (floorplan to
tree at 28e48dc, global route and routing at f8328e6, ECO and skew stage at
54b5730) on those views, whose setup arcs now hold the slew at the tiles'
inputs and whose data inputs carry an 80 ps limit. Its whole `signoff` run
(top-signoff-8, `--record`, at c60f73c) ends in **SIGNOFF FAIL** on one
item in each mode: `u_tile_0/bc_data[165]` reaches 81.1 ps at SS against
the views' 80 ps (listed in `signoff/pending`). The other 29 checks pass:
setup +2.4 ps at SS and hold +3.1 ps (SS) and +5.1 ps (FF) in both modes,
port skew 38.0 ps, clock slew 49.6 ps at TT, IR drop 1.05%, DRC and LVS
clean, mutants, levels and goals. The project's flat timing across the
levels now meets setup (+8.5 ps at SS, where run 15 missed by 39.8 ps
through views written at an ideal input slew) and misses hold on one port
path (-16.0 ps at FF) under the port budget that the flat session counts
from both levels' registers. Run 15 (top-signoff-7c, top-release-7b) had
passed through the earlier views, which were optimistic on the tiles'
inputs by up to 57 ps. Two runs of the routed repair stage on run 16
(runs 17a and 17b), with a repeater on that pin's net and the tiles'
clocks set later at FF for the flat port hold, stopped in the router on a
pin without access point. The router read 1,520 spacing violations
between the tree's clock nets and their neighbours on its own finished
database (run 17d), so the stage's route now takes the tree's non-default
rule off, and run 17 routed to its end with 0 violations; a trim stage
then set tile 3's clock buffers one flavour faster for hold. Its flow
figures are setup +31.3 ps at SS, hold +0.05 ps at FF and no pin over its
slew limit; its sign-off had not been run at this commit, so the table
keeps run 16's signed-off figures. The clean-clone `make signoff` of both
levels is not yet done, and release 1.0 is not made. The records are `runs/top_run_16.rst`, `runs/top_run_17.rst`
and `runs/runs.rst`.

| target | limit | measured | run (commit) |
|---|---|---|---|
| clock, tile, setup at SS | 1.0 GHz, WNS >= 0 | +8.5 ps routed after the ECO, extracted, by `signoff` | tile-signoff-8 (3ce63e5, run 13 tile) |
| clock, top, setup at SS | 1.0 GHz, WNS >= 0 | +2.4 ps routed after 704 SLVT swaps and the skew stage, by `signoff` through the tiles' views at 80 ps of input slew; flat +8.5 ps (own check) | top-signoff-8 (run 16, c60f73c) |
| hold, tile | >= 0 | +5.1 ps, routed, by `signoff` | tile-signoff-8 (3ce63e5, run 13 tile) |
| hold, top | >= 0 | +3.1 ps at SS, +10.5 ps at TT, +5.1 ps at FF, both modes, by `signoff` | top-signoff-8 (run 16, c60f73c) |
| static IR drop, top | 1.5% | 1.05% (7.36 mV, VDD) by `signoff` | top-signoff-8 (run 16) |
| static IR drop, tile | 0.5% | 0.18% by `signoff` | tile-signoff-8 (run 13 tile) |
| static IR drop as the levels add | <= 2% per rail (14 mV) | 9.61 mV VDD (1.37%) and 11.95 mV VSS (1.71%), the tile's own drop plus the top's at its pins (own check, routed) | own-checks-8 (run 16) |
| port skew, top | 50 ps | 38.0 ps at SS, 32.6 ps at TT, 39.3 ps at FF, by `signoff` | top-signoff-8 (run 16) |
| clock slew, top, at TT | 60 ps | 49.6 ps, met | top-signoff-8 (run 16) |
| data slew, top, at SS | 200 ps on the top's nets, 80 ps at the tiles' data inputs (the views' limit) | **missed on one pin**: `u_tile_0/bc_data[165]` at 81.1 ps, both modes; every other pin met (listed in `signoff/pending`) | top-signoff-8 (run 16) |
| flat timing, both levels | WNS >= 0 | setup +8.5 ps at SS and met at FF, both modes; **hold -16.0 ps at FF** at the `tri_data[6]` port under the flat session's budgets (the top alone meets it); every path across the tiles' edges meets hold (+22.6 ps at FF) (own check, both routed netlists) | own-checks-8 (run 16) |
| scan shift, all chains | pass | 16 of 16 top chains and the tile's chains on the final netlists; four-state pass | own-checks-8 (run 16) |
| DRC and LVS, top | clean | DRC clean on the 323 of 1,615 windows that `signoff` runs the deck on; LVS clean (metal and vias traced to the cells' pins: the kit has no LVS deck) | top-signoff-8 (run 16) |
| throughput, lower view | >= 320 triangles per kcycle | 333 | top-signoff-8 (run 16) |
| latency, uncontended | <= 40 clocks | 34 | top-signoff-8 (run 16) |
| tile utilization | 60% | 59.03% routed, without fill | own-checks-8 (run 16, run 13 tile) |
| channels between tiles | <= 12 um | 10.152 um | own-checks-8 (run 16) |
| die area | tile <= 9,700 um2, top <= 160,000 um2 | tile 9,585.1 um2 (95.688 x 100.17 um), top 156,430 um2 (840.888 x 186.03 um) | tile-signoff-8, top-signoff-8 |
| SLVT share | <= 28% of cells | tile 15.98%, top 5.05%, block 15.04% | own-checks-8 (run 16) |
| flops behind clock gates | >= 90% | tile 99.93%, top 99.01%, block 99.75% | own-checks-8 (run 16) |
| idle power / full load | <= 15% | 4.23%: 6.816 mW against 160.985 mW (gate-level activity on both routed netlists with their SPEF, TT) | own-checks-8 (run 16) |
| one-quadrant power / full load | <= 40% | 30.05%: 48.372 mW (same) | own-checks-8 (run 16) |
| tile cells | 28,000 planned, 56,000 ceiling | 42,909 at synthesis; 40,817 by `signoff`'s count (buffers and ties aside) | tile-signoff-8 (run 13 tile) |
| top cells | 14,000 planned, 28,000 ceiling | 18,725 at synthesis (the ceiling's netlist, by `signoff`); 38,487 at global route | top-signoff-8, run 16 |
| bench mutants, top | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | top-signoff-8 (run 16) |
| bench mutants, tile | 26 of 30, 14 of 20 | 27 of 30, 15 of 20 | tile-signoff-8 |
| coverage | 90% lines and branches | top 100% and 99.7%; tile 100% and 100% | top-signoff-8; tile-signoff-8 |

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

Run 16 closed flat setup at the broadcast trunks' ends (-39.8 ps in run
15, +8.5 ps now): the tile's views measure their setup arcs at 80 ps of
input slew and hold every data input to it (28e48dc), and the top was laid
out again on them, with the port gates' lift read again on the new routes
(f8328e6) and the skew stage taught slew, launch-side and SS-hold swaps
(6f2ecf5 to 54b5730).

Open, each listed in `signoff/pending` or in the run record with its figure:

- one tile pin over the views' 80 ps slew limit (`u_tile_0/bc_data[165]`,
  81.1 ps at SS, top-signoff-8), the only failing item of the top's
  sign-off. Its BUFx24 driver stands 81 um from the pin and the routed
  wire sets the edge. Three attempts: the driver at SLVT (run 16), and a
  repeater halfway in the routed repair stage twice (runs 17a and 17b),
  whose router stopped both times in its third pass on the same untouched
  flop's SE pin (DRT-1231); the router reads about 1,500 violations on its
  own finished database even with nothing changed (run 17d), and rips up
  untouched nets while it works them off. Global route ended run 16 with
  another such pin at 86.4 ps on its estimates after its hold rounds, so
  the next step is a last slew pass there;
- flat hold -16.0 ps at FF at the `tri_data[6]` port, under the port
  budgets that the flat session counts from both levels' registers: at FF
  the tiles' registers arrive at 354.9 ps on average and the top's at
  403.7 ps, so the flat reference lies 39.4 ps ahead of the top's. Hold buffers on the inputs
  were set aside (their setup at SS is 32.9 ps at the least); the tiles'
  clocks set about 35 ps later at FF in the routed repair stage (runs 17a
  and 17b) did not route. On the flow's estimates the tiles arrive after
  the top's mean at FF (the clock wires' estimate is 86 to 118 ps slow at
  FF against the extraction), so the tree and global route cannot set the
  lag until that estimate is brought to the extraction;
- the SRAM band gate (`u_fifo.u_band_gate.u_icg_sram`) hangs on the north
  trunk's root, ahead of the FIFO banks' clock delay buffers, so its
  enable, computed behind the band's own gate, has the period less about
  700 ps (+31.3 ps in run 16); the delay belongs ahead of the gate;
- the views against flat timing by class (handoff-compare-6, 4 of 20
  items, all the top's: its inputs at SS, 14.8 and 15.6 ps at
  `scan_in[5]`, and its register-to-output hold, 24.1 ps at SS and
  16.4 ps at FF, the view the more pessimistic; the tile's 8 pass);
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
`make skew-top`, clock-flavour swaps, `make repair-top`, repeaters on
the nets over their slew limit and the tiles' clock lag at FF with the
changed nets routed again, and `make trim-top`, the lag trimmed by
flavour swaps where a tile's inputs miss hold; `TOP_REPAIR=0` leaves the
last two out),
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
