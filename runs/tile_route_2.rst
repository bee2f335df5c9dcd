.. ============================================================================
.. tile_route_2.rst
.. Tile rebuilt on shorter lane stages, routed and signed off
.. ============================================================================

=====================
Tile routing run 2
=====================

The first routed tile missed setup at SS by 195.5 ps on 617 endpoints
(tile-route-1). Its worst groups were lane stages 27 to 32 cells deep and
the fan-out of the one vertex-select flop. The lane was rebalanced in the
RTL at the same latency of 24 clocks (commit 4699550): both product windows
are rounded in parallel, the sum round needs no exponent adder of its own,
the align is split into an order and a sum unit, the w increment moves to
stage 2, each 24-bit component gets its own select flop, and range flags
are ORed one stage later. Timed after synthesis at SS with no wires, the
worst group went from -361.9 ps to -14.8 ps, for 0.9% more cells (42,529 to
42,928).

The flow changed in four places (commit 9c5462b). The three valid inputs,
which also open the root clock gate, now have 350 ps outside the tile, as
the floorplan document derives. Every switching port gets its own buffer.
The M5 straps stop at the core edge, because the router's last M4 track
and its vias sat 12 nm from the straps' extension (the 8 M5.S.1 markers of
run 1). Setup is also repaired at global route, with 300 moves at most per
stage.

The stages ran with ``make finish-tile FLOW_CPUS=0-7 STAGE_CPUS=0-7
STAGE_THREADS=8`` on the tile sources of commit 5836d94. The figures of
each stage are below (SS, OCV, 30 ps uncertainty; hold is the worse of SS
and FF).

==============  ========  =========  ========  =======  ======  =====  ========
stage           WNS ps    TNS ps     hold ps   cells    util    SLVT   time s
==============  ========  =========  ========  =======  ======  =====  ========
placed          -0.1      -0.1       n/a       47,020   54.2%   2.2%   89
clock tree      -6.9      -24.0      +4.7      49,358   57.5%   8.0%   217
global route    -37.6     -1,327.1   +8.1      50,049   58.4%   12.6%  477
routed, own     -24.4     -115.3     -2.5      50,049   58.4%   11.8%  2,478
extraction
==============  ========  =========  ========  =======  ======  =====  ========

The tree took 1,200 hold buffers, global route 257 more. Global routing
ended without overflow. Detailed routing on M2 to M5 with eight threads
took 38 minutes and went from 2,111 violations after the first pass to 112
and then 0. ``check_antennas`` found 0 net and 0 pin violations.

Sign-off
========

``signoff run signoff/zcull_tile.toml -j 8`` (run tile-signoff-2) read the
final database and GDS. It passed lock, design, bench, coverage, gatesim,
equiv, rtl, structure, crossings, placement, size, grid, routing,
parasitics, corners, sdc, constrained, exceptions, electrical, clocks,
power, ir, drc and lvs. Its verdict was FAIL only because eleven rows of
the pending list no longer had a miss under them; they are removed. Three
items stay open.

=========================  ==================================================
item                       result
=========================  ==================================================
setup, func, SS            -24.4 ps, 12 of 8,315 endpoints, -115.3 ps in all
hold, func, FF             +3.8 ps
setup, shift, SS           +5,356.7 ps
clock skew, latency        67.3 ps, 399.4 ps
clock slew, TT             36.4 ps
port skew                  36.1 ps
IR drop                    1.37 mV (0.20%)
power (workload)           11.58 mW
DRC                        0 beyond the stock block's classes
mutants                    23 of 30 (bar 26); control logic 15 of 20 (bar 14)
record                     no runs/signoff.csv yet (needs a run with --record)
=========================  ==================================================

The worst setup path runs from ``g_one_lane.select_third[0]`` to
``g_lane[0].u_lane.g_ramp_round[0].u_high.sum[15]``.

ECO
===

A first ECO trial on a copy of the routed database failed. It read the
extracted parasitics, repaired 12 setup endpoints (19 cells resized, 18 of
them by threshold flavour) and 17 hold endpoints (17 buffers), and
legalized only the new and resized cells. Its step that destroys the wires
of the touched nets found no wire on any of them ("0 nets to route again"),
so the old wires stayed on the split nets, and the detailed router reported
1,002,613 violations in its first pass. The trial was stopped and its
script withdrawn.

The ECO stage that followed (``make eco-tile``, ``flow/zcull_tile/eco.tcl``, since moved to ``flow/common/eco.tcl``)
moves no cell and adds none. It swaps the cells of the failing paths to
their SLVT flavour, which shares the layout, so every pin and wire stays in
place. The resizer's own swap move crashed on this database (signal 11), so
the script swaps by name, in rounds, until setup at SS meets with 5 ps to
spare. Two faults were found on the way. The parasitics were first
extracted in the ECO session, which drops the router's patches from the
database, and the GDS then lacked one M2 wire (lvs ``gds/wires``); they
are now extracted in a session of their own (``flow/zcull_tile/extract.tcl``, since moved to ``flow/common/extract.tcl``).
Swapping clock tree buffers as well moved hold on one scan hop to -0.6 ps;
the tree's cells are now kept. The final ECO swapped 71 cells in one round.

================================  ============  ============
figure (own extraction, SS)       routed        after ECO
================================  ============  ============
setup WNS                         -24.4 ps      +8.8 ps
setup TNS                         -115.3 ps     0.0 ps
hold WNS (FF)                     -2.5 ps       -2.5 ps
================================  ============  ============

Of the seven mutants of the whole draw that survived at the tile level in
tile-signoff-2, four are caught by new bench cases (mutants-3), and of the
five in control logic, one. The other seven are shown to change no output
(verification document, section 14.3).

Sign-off after the ECO
======================

``signoff run signoff/zcull_tile.toml --record -j 10`` (run tile-signoff-3,
commit 88cf915) read the ECO's final database and GDS and ended in
``SIGNOFF PASS zcull_tile``: 26 checks passed, and frozen, macros, antenna,
rebuilt, levels, goals, faults and record had nothing to judge. It wrote
``runs/signoff.csv``.

=========================  ==================================================
item                       result
=========================  ==================================================
setup, func, SS            +6.7 ps
hold, func, FF             +3.8 ps
setup, shift, SS           +5,356.7 ps
clock skew, latency        67.3 ps, 399.4 ps
clock slew, TT             36.4 ps
IR drop                    1.37 mV (0.20%)
power (workload)           11.58 mW
DRC, LVS                   clean, pass
coverage                   100% lines, 100% branches
mutants                    27 of 30 (90%); control logic 16 of 20 (80%)
=========================  ==================================================

