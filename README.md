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
its SPEF). The top was laid out again on it in run 13 (stages to routing at
8cccd08, ECO and finish at 6b9a0c2). Its whole `signoff` run
(top-signoff-5, `--record`) ends in SIGNOFF FAIL: 26 checks pass, DRC,
LVS, IR drop, equivalence, gate-level simulation, mutants and the die goal
among them; slack is open (setup -7.7 ps on two endpoints, hold -16.0 ps at
FF on 30 input-port endpoints and -5.6 ps at TT on one SI hop), port skew is
74.2 ps against 50 ps, two data pins slew 219.6 ps against 200 ps, one stale
pending row (clock slew, which now passes) failed clocks, and one port
(`tri_valid`) meets logic without a buffer. The pending list was rewritten
from that run; run again with it (top-signoff-5b, `--only`), slack, clocks
and electrical are open and rebuilt passes. Flat timing across the levels still fails (own-checks-5):
the root gate and reset misses are gone, and the broadcast data into the end
tiles misses by 65.9 ps, where the tile's views gave the top no miss. The
record is `runs/top_run_13.rst`. A clean-clone CI run of ccd09bc passed 9 of
9 steps (ci-ccd09bc).

| target | limit | measured | run (commit) |
|---|---|---|---|
| clock, tile, setup at SS | 1.0 GHz, WNS >= 0 | +8.5 ps routed after the ECO, extracted, by `signoff` | tile-signoff-6 (8cccd08, run 13) |
| clock, top, setup at SS | 1.0 GHz, WNS >= 0 | -7.7 ps on 2 endpoints (reset register into a fine controller's gate enable), routed after 255 SLVT swaps, by `signoff`; -17.1 ps at global route | top-signoff-5 (run 13, 6b9a0c2) |
| hold, tile | >= 0 | +5.1 ps, routed, after one LVT to RVT swap on a port buffer, by `signoff` | tile-signoff-6 (8cccd08, run 13) |
| hold, top | >= 0 | -16.0 ps at FF on 30 endpoints (input ports into their registers), -5.6 ps at TT on one SI hop, routed, by `signoff`; SS met | top-signoff-5 (run 13) |
| static IR drop, top | 1.5% | 1.05% VDD (7.37 mV), 1.04% VSS (7.30 mV) by `signoff` | top-signoff-5 (run 13) |
| static IR drop, tile | 0.5% | 0.18% VDD, 0.16% VSS by `signoff` | tile-signoff-6 (8cccd08, run 13) |
| static IR drop as the levels add | <= 2% per rail (14 mV) | 9.60 mV VDD (1.37%) and 11.94 mV VSS (1.71%), the tile's own drop plus the top's at its pins (own check, routed) | own-checks-5c (run 13, ed76020) |
| port skew, top | 50 ps | 74.2 ps at SS, 56.9 ps at TT, FF met (u_input port registers late; 120.8 ps in run 12) | top-signoff-5 (run 13) |
| clock slew, top, at TT | 60 ps | met (105.8 ps on 7 pins in run 12) | top-signoff-5 (run 13) |
| data slew, top, at SS | 200 ps | 219.6 ps on 2 pins (18 in run 12) | top-signoff-5 (run 13) |
| flat timing, both levels | WNS >= 0 | func setup -65.9 ps at SS (bc_data into tiles 0 and 7), hold -29.3 ps at SS and -42.3 ps at FF; shift hold -11.2 ps at SS and -23.4 ps at FF (own check, both routed netlists) | own-checks-5 (run 13) |
| scan shift, all chains | pass | 16 of 16 top chains and the tile's chains on the final netlists; four-state pass | own-checks-5 (run 13) |
| DRC and LVS, top | clean | DRC clean (258 rules); LVS clean, 0 of 38,362 nets open | top-signoff-5 (run 13) |
| throughput, lower view | >= 320 triangles per kcycle | 333 | top-signoff-5 (run 13) |
| latency, uncontended | <= 40 clocks | 34 | top-signoff-5 (run 13) |
| tile utilization | 60% | 59.03% routed, without fill | own-checks-5 (run 13) |
| channels between tiles | <= 12 um | 10.152 um | own-checks-5 (run 13) |
| die area | tile <= 9,700 um2, top <= 160,000 um2 | tile 9,585.1 um2 (95.688 x 100.17 um), top 156,430 um2 (840.888 x 186.03 um) | tile-signoff-6, top-signoff-5 (run 13) |
| SLVT share | <= 28% of cells | tile 15.98%, top 2.64%, block 14.87% | own-checks-5 (run 13) |
| flops behind clock gates | >= 90% | tile 99.93%, top 99.11%, block 99.77% | own-checks-5 (run 13) |
| idle power / full load | <= 15% | 3.98%: 6.380 mW against 160.231 mW (gate-level activity on both routed netlists with their SPEF, TT) | own-checks-5c (run 13, ed76020) |
| one-quadrant power / full load | <= 40% | 29.70%: 47.590 mW (same) | own-checks-5c (run 13, ed76020) |
| tile cells | 28,000 planned, 56,000 ceiling | 42,909 at synthesis; 40,817 by `signoff`'s count (buffers and ties aside) | tile-signoff-6 (8cccd08, run 13) |
| top cells | 14,000 planned, 28,000 ceiling | 18,719 at synthesis (the ceiling's netlist, by `signoff`); 37,076 at global route, of them 9,112 hold buffers | top-signoff-5, run 13 |
| bench mutants, top | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | top-signoff-5 (run 13) |
| bench mutants, tile | 26 of 30, 14 of 20 | 27 of 30, 15 of 20 | tile-signoff-6 (8cccd08, run 13) |
| coverage | 90% lines and branches | top 100% and 99.7%; tile 100% and 100% | top-signoff-5; tile-signoff-6 |

## Status

Closed: specification and interface, reference model with its property
test, protocol models, RTL of both levels at full size, the self-checking
bench (twelve runs), coverage and mutants in CI, constraints for both modes
at both levels, the tile from synthesis to GDS with a whole sign-off that
passes, the top from synthesis to GDS with whole sign-offs (they fail),
`make signoff` from a clean clone (make-signoff-2, run 10), the project's own
checks, each shown failing once on a bad input, and the hand-off scripts
(`make handoff`, run handoff-1 on run 10's databases).

Run 12 closed the static drop, the open net at a FIFO bank's pin, the tile
`scan_in` pins in equivalence and RTL checks, and the clock nets that joined
the two bands. Run 13 closed the clock gates' enables from the tile's and
the mergers' inputs (wake ports, deda6cd), the merged reset copies, the
tile's views without wire delay (views from the SPEF, 7531204), the clock
pins over the slew limit, and 16 of the 18 data pins over it.

The RTL was frozen at commit 2759f42. A later RTL change needs a reason
from a report, a review or a failing test, named in its commit. Three have
been made since: 4ec793f and 14c915e (top-signoff-1) and deda6cd (flat
timing of own-checks-4).

Open, each listed in `signoff/pending` or in the run record with its figure:

- setup -7.7 ps: the one south reset register drives clock-gate enables of
  the fine controllers up to 400 um away;
- hold -16.0 ps at FF on 30 input-port registers whose clocks come after
  the port mean, and -5.6 ps at TT on one SI hop; 9,112 hold buffers were
  inserted at the tree and global route, more than run 12's 7,966, because
  the shift and functional passes each reach the 10% cap at the tree. The
  routed repair stage (`make repair-top TOP_REPAIR=1`) has still not routed
  to the end;
- port skew 74.2 ps: the band roots' free registers are now grouped, but
  the builder balances the groups and the gates coarsely (south sigma 54 ps);
- two data pins over the slew limit, and `tri_valid` meeting an AO21 with no
  port buffer between, a step not yet traced;
- flat timing: the broadcast data into tiles 0 and 7 misses by 65.9 ps
  where the views gave no miss, and hold misses at both corners; the
  views-against-flat comparison by path class (`make handoff-compare`) is
  the next check of it;
- the clean-clone `make signoff` of both levels at these commits, the power
  ratios and the drop as the levels add on run 13, and release 1.0.

The hand-off views of run 13 are committed under `handoff/`, and the
`[[rebuilt]]` entries of both configurations compare them with the views
that `make handoff-views` builds again.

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
levels to GDS, the hand-off views, both sign-off runs side by side and the
own checks beside them, outside CI, with their logs in `build/logs/`),
`make handoff` (the views of both levels from their final databases, their
comparison with flat timing, the power figures and a manifest; `make
handoff-copy` puts the text views under `handoff/`),
`make model` (protocol models, outside CI) and `make model-test`.

Tools needed, all as installed on the build machine: `signoff` (the
project's sign-off command), OpenROAD and OpenSTA, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, the OpenROAD flow scripts' ASAP7
platform at `$FLOW_HOME/platforms/asap7`, Python 3.11, and Debian's `rumur`
for `make model`. The build folder `build/` may be a link to a cache folder.
