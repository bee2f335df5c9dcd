# Johor-ZCULL

Johor-ZCULL is the lens-matched depth cull and bin unit of an XR headset GPU.
It takes clip-space triangles from the clipper, projects them into the four
w-scaled quadrants of each eye, bounds their footprint in 32 x 32-pixel bins,
culls those that lie behind a two-level far-depth buffer, and sends one bin
record a triangle to the binner, in input order per view. It is built on
ASAP7 at 1.0 GHz as eight hardened quadrant tiles (`zcull_tile`) under a top
level (`zcull`) with fifteen SRAM macros.

![Top level after detailed routing and the routed stages, run 19](runs/top_route_19.png)

Neither level is signed off as the requirements define it: no
clean-clone `make signoff` has yet given SIGNOFF PASS at both levels with
every own check passing. The last sign-off runs, top-signoff-10 on run 19
(SIGNOFF PASS, 30 passed; the flow of 8b57657, the views of e0a9ac0) and
tile-signoff-8 on run 13's tile, read shift-mode constraints that held
`scan_en` at 1 by case analysis. The timer then passes no clock edge
through a clock gate, so 4,135 of the tile's 4,138 register clock pins and
7,783 of the top's 7,877 had no clock in shift mode, and their shift-mode
figures below cover the ungated registers only. The project's flat timing
missed setup by 1.0 ps at SS in functional mode on run 19 (`scan_in[12]`
into `cu_value[127]`'s SI pin, own-checks-19); on run 20 it passes
(flat-20).

The shift constraints of both levels now hold no clock gate's test enable
constant and time `scan_en` as a data input (6672315), the hand-off
constraints writer refuses a view with any register left without a clock
(13f5b04), flat timing reads the delivered constraints as they are
(3506536), and the top's `scan_en` is distributed by a tree built by
location (3259450), since repair's buffer chains took it 5.5 ns at SS to
its farthest pin. Run 20 lays both levels out again from these commits in
a clean clone. Its tile passes every timing item of `signoff` in both
modes with every register clocked (tile-signoff-20: setup +8.0 ps at SS,
hold +4.9 ps at FF, shift setup +3.48 ns at SS through `scan_en`); that run
failed only its record (the timed endpoints rose from 16,706 to 20,887)
and the comparison with hand-off views not yet built. Run 20's top ended
global route at -10.3 ps setup at SS and +18.2 ps hold at FF (run 19:
-4.0 and +18.3 ps), routed with 0 violations, and after the clock-flavour
swaps met setup at +15.3 ps at SS with hold at +0.96 ps on the flow's
extraction (run 19: -34.8 and -13.8 ps). Finished, it reads setup +26.9
ps at SS and hold +1.85 ps at SS and +2.60 ps at FF in both modes on the
flow's extraction (`runs/top_route_20.png`). `signoff`'s timing group on
it (top-timing-20) passes setup (+26.9 ps at SS) and hold (+1.85 ps at
SS, +2.60 ps at FF) in both modes with every register clocked, and shift
setup through `scan_en` (+4.63 ns), and fails port skew: 66.6 ps at SS
against 50 ps at `record_valid` (`signoff/pending`). The full sign-off
and record runs of both levels, the own checks on its final netlists and
the comparison of views with flat timing are still to run. The views
under `handoff/` are run 20's, copied from the clean clone's build with
their manifest (`make handoff-copy`), so their shift SDCs time every
register and `scan_en`.
Until run 20's sign-off and own checks, the figures below are run 19's and
run 13's, but for flat timing, which is run 20's. The records are `runs/top_run_19.rst` and `runs/runs.rst`.

| target | limit | measured | run (commit) |
|---|---|---|---|
| clock, tile, setup at SS | 1.0 GHz, WNS >= 0 | +8.5 ps routed after the ECO, extracted, by `signoff` | tile-signoff-8 (3ce63e5, run 13 tile) |
| clock, top, setup at SS | 1.0 GHz, WNS >= 0 | +25.3 ps routed, by `signoff` through the tiles' views at 80 ps of input slew; flat -1.0 ps in functional mode (own check, a miss: `scan_in[12]` into `cu_value[127]` SI) | top-signoff-10 (run 19, e0a9ac0) |
| hold, tile | >= 0 | +5.1 ps, routed, by `signoff`; in shift mode of the ungated registers only | tile-signoff-8 (3ce63e5, run 13 tile) |
| hold, top | >= 0 | +15.2 ps at SS, +14.9 ps at TT, +6.1 ps at FF, by `signoff`; in shift mode of the ungated registers only | top-signoff-10 (run 19, e0a9ac0) |
| static IR drop, top | 1.5% | 1.05% (7.37 mV, VDD) by `signoff` | top-signoff-10 (run 19, e0a9ac0) |
| static IR drop, tile | 0.5% | 0.18% by `signoff` | tile-signoff-8 (run 13 tile) |
| static IR drop as the levels add | <= 2% per rail (14 mV) | 9.61 mV VDD (1.37%) and 11.95 mV VSS (1.71%), the tile's own drop plus the top's at its pins (own check, routed) | own-checks-19 (run 19) |
| port skew, top | 50 ps | 44.7 ps, by `signoff` | top-signoff-10 (run 19, e0a9ac0) |
| clock slew, top, at TT | 60 ps | 45.9 ps, met | top-signoff-10 (run 19, e0a9ac0) |
| data slew, top, at SS | 200 ps on the top's nets, 80 ps at the tiles' data inputs (the views' limit) | met on every pin, both modes | top-signoff-10 (run 19, e0a9ac0) |
| flat timing, both levels | WNS >= 0 | setup +8.0 ps at SS and +182.9 ps at FF, hold +1.8 ps at SS and +2.6 ps at FF, both modes, every register clocked; across the tiles' edges setup +54.8 ps (SS), hold +31.2 ps (SS) and +6.3 ps (FF); `scan_en` in shift mode setup +498.5 ps and hold +61.2 ps at worst (own check on the delivered SDCs, both routed netlists) | flat-20 (run 20, fbc6d50) |
| scan shift, all chains | pass | 16 of 16 top chains and the tile's chains on the final netlists; four-state pass | own-checks-19 (run 19) |
| DRC and LVS, top | clean | DRC clean by `signoff`'s deck; LVS clean (metal and vias traced to the cells' pins: the kit has no LVS deck) | top-signoff-10 (run 19, e0a9ac0) |
| throughput, lower view, views alternating in the stream | >= 320 triangles per kcycle | 333 | top-signoff-10 (run 19, e0a9ac0) |
| latency, uncontended | <= 40 clocks | 34 | top-signoff-10 (run 19, e0a9ac0) |
| tile utilization | 60% | 59.03% routed, without fill | own-checks-19 (run 13 tile) |
| channels between tiles | <= 12 um | 10.152 um | own-checks-19 (run 19) |
| die area | tile <= 9,700 um2, top <= 160,000 um2 | tile 9,585.1 um2 (95.688 x 100.17 um), top 156,430 um2 (840.888 x 186.03 um) | tile-signoff-8, top-signoff-10 |
| SLVT share | <= 28% of cells | tile 15.98%, top 7.80%, block 15.27% | own-checks-19 (run 19) |
| flops behind clock gates | >= 90% | tile 99.93%, top 99.01%, block 99.75% | own-checks-19 (run 19) |
| idle power / full load | <= 15% | 4.32%: 6.962 mW against 161.227 mW (gate-level activity on both routed netlists with their SPEF, TT) | own-checks-19 (run 19) |
| one-quadrant power / full load | <= 40% | 30.15%: 48.602 mW (same) | own-checks-19 (run 19) |
| tile cells | 28,000 planned, 56,000 ceiling | 42,909 at synthesis; 40,817 by `signoff`'s count (buffers and ties aside) | tile-signoff-8 (run 13 tile) |
| top cells | 14,000 planned, 28,000 ceiling | 18,725 at synthesis (the ceiling's netlist, by `signoff`); 38,926 placed after run 19's repair | top-signoff-10 (run 19, e0a9ac0) |
| bench mutants, top | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | top-signoff-10 (run 19, e0a9ac0) |
| bench mutants, tile | 26 of 30, 14 of 20 | 27 of 30, 15 of 20 | tile-signoff-8 |
| coverage | 90% lines and branches | top 100% and 99.7%; tile 100% and 100% | top-signoff-10; tile-signoff-8 |

## Status

Closed: specification and interface, reference model with its property
test, protocol models, RTL of both levels at full size, the self-checking
bench (twelve runs), coverage and mutants in CI, constraints for both modes
at both levels, the tile from synthesis to GDS with a whole sign-off that
passes, the top from synthesis to GDS with a whole sign-off that passes (runs 15, 17 and 19),
`make signoff` from a clean clone (make-signoff-2, run 10; clean-15 did not
repeat run 17, see below), the project's own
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

Open, each listed in the run record with its figure (the pending list is
empty):

- flat setup at SS in functional mode misses by 1.0 ps (own-checks-19):
  `scan_in[12]` into `cu_value[127]`'s SI pin, a scan input's path, which
  the functional mode's input budget (400 ps) times at 1 GHz although
  `scan_en` is held low; three hold cells from the hold repair (368 ps at
  SS) stand on it. `signoff`'s own timing passes it, on the tiles' views. Run 17
  passed there (+8.5 ps); no attempt yet;
- the SRAM band gate (`u_fifo.u_band_gate.u_icg_sram`) hangs on the north
  trunk's root, ahead of the FIFO banks' clock delay buffers, so its
  enable, computed behind the band's own gate, has the period less about
  700 ps (+25.3 ps in run 19, the top's worst setup path); the delay
  belongs ahead of the gate;
- the views against flat timing by class: the top's register-to-output
  hold at SS agrees within 13.1 ps on run 19's views (`tri_ready`, the
  view the more pessimistic; 11.9 ps on run 17's) against 10 ps
  (handoff-compare-19, 19 of 20 items pass). Its early paths out spread
  over 0.917 to 0.929 of the views' tables at SS (run 17), so that no one
  early derate holds every output within 10 ps without reading another
  kinder than its layout. Three attempts: the tile's 10% derate (24.2 ps,
  handoff-compare-7), the views written without input drivers (the inputs
  from 15.7 to 0.1 ps), the top's own derate of 0.915 (handoff-compare-8);
- run 19's release runs (`--release`) and a clean-clone build that repeats
  it are open, and with them release 1.0. clean-16 holds a clean clone's
  build to global route: its tile, and its top's tree and global route,
  equal run 13's tile and run 19's top. Its stage stamps hold the command
  lines it ran with, cores included, so it resumes only with the same
  core settings (`FLOW_CPUS=0-3 STAGE_CPUS=0-1 ROUTE_CPUS=0-3,12-14
  TOP_CPUS=0-3`). `make signoff` takes about nine hours, more than a
  session, so that build resumes from its stage stamps in a second
  session;
- run 17 does not rebuild: clean-15, a clean-clone `make signoff` of
  94ebe10, gave run 13's tile and run 17's placement byte for byte, and
  then a different tree, since the port-register balancing sorted object
  handles, which spell addresses. Fixed in 363d3e0 and f263e8e (above);
- the global router put the hand-built tile trunk (`tile_clock_root_net`)
  on M2 for 180.7 um in the third route of run 18's global route stage,
  although clock nets are given M4 to M7, and its west branch buffer's
  input then slewed 449.7 ps at SS on the estimate; the cause inside the
  router was not found (groute-probe-18). The stage moves such guides of
  branch clock nets up two layers after its last route (8b57657), but its
  own estimates still read the router's M2 route, so run 19's global
  route repairs saw the west tiles' clock later than it routed, and the
  routed stages made up for it. With the tree's non-default rule on long
  branch clock nets before the first route the estimate and the route
  agree (groute-trial-20); that change is not in the flow, since run 19
  was finished without it.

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
