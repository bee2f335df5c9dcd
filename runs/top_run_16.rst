.. ============================================================================
.. top_run_16.rst
.. Run 16: tile views at an 80 ps input slew, the top laid out again on them
.. ============================================================================

==========================================================================
Run 16: tile views at a stated input slew, the top laid out again
==========================================================================

Run 16 lays out the top again, from its floorplan, on run 13's tile (its
layout unchanged) and on tile views written again at an 80 ps input slew.
Synthesis of the top is run 15's (its inputs did not change). Floorplan,
placement and the tree ran at 28e48dc; the first global route (run 16a,
at 3ce63e5) was stopped 11 minutes into detailed routing, and global route
ran again at f8328e6, then routing; the ECO, skew and finish stages at
54b5730, and the hand-off views at c60f73c.

1 Changes and their causes
==========================

=============================  ===========================================  ==========================
change                         cause (run and figure)                       commit
=============================  ===========================================  ==========================
tile views' setup arcs at      flat setup missed by 39.8 ps at the trunks'  28e48dc
80 ps of input slew, hold      ends, where the views met by 5.2 ps: the
arcs at an ideal edge, and     arcs were measured at an ideal edge, and
``max_transition : 80.0`` on   the trunks reached the end tiles at 124 to
every data input               160 ps (own-checks-7, view-slew-13)
the views-against-flat         a view that states an input slew is judged   3ce63e5
comparison drives a view's     at that slew on both sides
data inputs at its stated
slew
port gates' lift read again    run 16a's lift took the record gate's        f8328e6
on the new routes, up to       group from +72.3 ps to an estimated +4.4 ps
three passes                   after the mean; the new routes put 189 of
                               its registers 30.9 to 56.5 ps after it
                               (limit 50 ps)
skew stage: a top register     run 16a and 16 ended global route with one   5ce2c68
that launches a setup miss     setup miss, ``fifo_level[5]`` (919 ps at
gets its clock branch one      SS, behind u_fifo's band gate and the port
flavour faster                 registers' delay buffers) into the SRAM
                               band gate's enable (182 ps, on the north
                               trunk's root), with all data cells SLVT
skew stage: drivers of data    the global routes left two tile inputs at    6f2ecf5
nets over their slew limit     83 and 86 ps against the views' 80 ps
one flavour faster
=============================  ===========================================  ==========================

2 Placement and clock tree
==========================

Placement repaired 224 slew violations with 1,412 buffers in 223 nets
(the trunks' ends, now held to 80 ps at the tiles' pins) and read setup
+14.4 ps (estimated, ideal clock), 25,755 cells against run 15's 24,614.

The tree put the 600 port registers within 755.1 to 800.2 ps about a mean
of 768.4 ps at SS, with 58 balance buffers (run 15: 43), and the tiles'
registers 764.0 to 792.2 ps against their neighbours' 750.1 to 767.8 ps
(``cts.log``, FLW-0041). After the tree's repair, setup read -8.0 ps at SS
(run 15: -34.9 ps) and hold +13.5 ps at FF; 35,680 cells.

3 Global route
==============

=======================  ======================  ======================
figure                   run 16a (one lift)      run 16 (lift repeated)
=======================  ======================  ======================
lift passes              1: 5 moves              3: 5, 2 and 1 moves
record gate's group      +72.3 ps, then 30.9 to  +72.3, +30.8, -8.1 ps
after the mean           56.5 ps on 189 of 413   (group mean, each pass)
                         registers
port registers about     up to +56.5 ps          -42.7 to +21.0 ps
the mean (routes)
first setup pass         -62.6 ps                see ``groute.log``
stage end                setup -23.4 ps, hold    setup -2.5 ps, hold
                         +19.5 ps (FF)           +10.7 ps (FF)
cells                    38,877                  38,487
=======================  ======================  ======================

Run 16a was stopped 11 minutes into detailed routing once its port
registers were read on the lifted routes. In both, the worst setup path at
the stage's end runs from ``fifo_level[5]`` into the enable of
``u_fifo.u_band_gate.u_icg_sram``: the SRAM band gate hangs on the north
trunk's root, ahead of the 14 and 15 delay buffers that bring the FIFO
banks' clock pins to about 680 ps, while the registers that compute its
enable sit behind the band's own gate and the port registers' delay
buffers. The cause lies in the tree's plan (the delay belongs ahead of the
gate); the skew stage's launch rule is the repair on this layout.

The global routes left two tile inputs over the views' 80 ps
(``u_tile_0/bc_data[287]`` at 86.4 ps and ``bc_data[74]`` at 83.3 ps) and
the tile clock feeds' inputs (``tile_clock_east/A``, 264.3 ps, and the
``u_tile_N_clock`` inputs, 223 to 229 ps) over the SDC's 200 ps, as in
run 15, whose routed layout met both.

4 Routing
=========

Detailed routing took 8,523 s (router 2 h 19 min on eight threads, peak
24.7 GB); its passes went 16,322, 2,707, 1,910, 64, 16, 15, 15, then 0
(run 15: 11,616 to 0 in seven passes, 7,264 s).

5 ECO and skew stage
====================

On the flow's own extraction the routed top read setup -70.2 ps at SS and
hold -0.8 ps at SS (+0.8 ps at FF). The threshold swaps took 704 cells to
SLVT and left the worst path where it was: ``bc_data_0[255]`` into
``u_tile_0/bc_data[255]``, at the west trunk's end, through an inverter and
six SLVT repeaters (BUFx3 and BUFx4f, 37 to 84 ps a stage) with the launch
register at 752.7 ps and tile 0's clock pin at 282.5 ps at SS. Every tile
input met its 80 ps but ``u_tile_0/bc_data[165]`` (81.1 ps, its driver
already SLVT).

The skew stage ran at 54b5730 and, in order:

- one slew driver one flavour faster (the 81.1 ps pin's other driver; the
  pin stays over);
- ``u_tile_0``'s and ``u_tile_7``'s clock buffers one flavour slower, for
  setup into them: -70.2 to -37.3 ps;
- ``cu_value[57]``'s clock branch one flavour faster, for hold;
- the clock branches of ``bc_data_0[241]``, ``[242]``, ``[255]`` and
  ``[257]`` one flavour faster (4 or 5 cells each), launching earlier:
  -37.3 to +2.4 ps (a fifth, on ``[2xx]``'s leaf 9, was undone);
- ``record_data[9]`` one flavour slower, for hold at SS: -0.8 to +3.1 ps.

The finish then read setup +2.4 ps at SS (``bc_data_0[255]`` into tile 0),
hold +5.1 ps at FF and +3.1 ps at SS, and one pin over its slew limit
(``u_tile_0/bc_data[165]``, 81.1 ps against 80). The first skew-stage
runs of this routed database found no launch to swap (the rule read the
path's first pin, the endpoint, as its start; fixed in c3c767f) and did
not read hold at SS (912f0e3). The layout picture is ``top_route_16.png``.

6 Sign-off
==========

The hand-off views of run 16 were built and committed (c60f73c) before the
sign-off run, so that the ``rebuilt`` check compares them (8 of 8 pass).
``signoff run signoff/zcull.toml -j 8 --record`` (top-signoff-8, at
c60f73c, own ``--out``, beside the own checks) ends in **SIGNOFF FAIL**:
29 checks pass and one fails, ``electrical``, on one pin in each mode:
``u_tile_0/bc_data[165]`` at 81.1 ps at SS against the 80 ps that the
tile's views now state. Its figures:

======  =============  =============  ==============
corner  setup, func    hold, func     port skew
======  =============  =============  ==============
SS      +2.4 ps        +3.1 ps        38.0 ps
TT      +140.5 ps      +10.5 ps       32.6 ps
FF      +189.2 ps      +5.1 ps        39.3 ps
======  =============  =============  ==============

The worst setup path at SS is ``bc_data_0[255]`` into tile 0 (through the
views at 80 ps), the worst hold at SS ``record_data[25]`` into FIFO bank
0's write data, at FF ``cmd_addr[6]`` into ``u_fine_4``. Shift mode meets
both at every corner. Clock slew is 49.6 ps at TT (limit 60); IR drop
1.052% on VDD (7.36 mV) and 1.043% on VSS; DRC clean on 323 of 1,615
windows; LVS, routing, grid, macros, equivalence and gate-level simulation
pass; mutants 29 of 30 and 18 of 20; power 179.1 mW; die 156,430 um2.
The figures are in ``runs/signoff.csv``.

After the run, the pin's two items were entered in ``signoff/pending``
with their figure and cause. The pin's driver went to SLVT in the skew
stage; a stronger driver or a repeater needs new wiring on the routed
database, and the routed repair stage has not yet routed to its end.

Against run 15 (top-signoff-7c), whose views were written at an ideal
input slew: setup +5.2 to +2.4 ps, now through views that hold the trunks'
slews, and flat timing agrees (section 7); hold at FF +3.1 to +5.1 ps;
port skew 36.3 to 38.0 ps at SS; clock slew 58.6 to 49.6 ps at TT.

7 Own checks and views
======================

Own-checks-8 ran on both routed netlists of run 16 (the tile's is run
13's), beside top-signoff-8.

=================  ========================================================
check              result
=================  ========================================================
scan shift         pass: the tile's chains and the top's 16 chains
four-state         pass
shares             SLVT 15.98% tile, 5.05% top, 15.04% block (limit 28%);
                   gated flops 99.93% tile, 99.01% top, 99.75% block
utilization        tile 59.03% (50 to 65%), channels 10.152 um (at most 12)
power ratios       full load 160.985 mW, one quadrant 48.372 mW (30.05%),
                   idle 6.816 mW (4.23%)
drop as the        9.61 mV VDD (1.37%), 11.95 mV VSS (1.71%), limit 14 mV
levels add
flat timing        fails on one item. Setup meets: +8.5 ps at SS (run 15:
                   -39.8 ps), +184.0 ps at FF; shift mode passes at SS and
                   FF; every path across the tiles' edges meets hold
                   (+87.5 ps at SS, +22.6 ps at FF). Hold misses by
                   16.0 ps at FF at the ``tri_data[6]`` port into
                   ``record_data[6]``, a port path whose budget the flat
                   session counts from the mean of both levels' registers
                   (run 15: -14.7 ps at ``rst_n``)
=================  ========================================================

Flat setup at SS (+8.5 ps) now lies 6.1 ps above the top's sign-off
through the views (+2.4 ps), the views the more pessimistic, where in run
15 flat timing was 45.0 ps below it.

``make handoff-compare`` on run 16's views (handoff-compare-6) passes the
tile's 8 items (inputs 0.0 ps apart, register-to-output hold 9.4 ps at SS)
and fails 4 of the top's 12: its inputs at SS (``scan_in[5]``, setup
14.8 ps with the view the more pessimistic, hold 15.6 ps with the view the
kinder) and its register-to-output hold (``tri_ready`` 24.1 ps at SS,
``upd_credit`` 16.4 ps at FF, the view the more pessimistic). Run 15's
views failed the same four and the tile's two input items.

8 The flat port budget
======================

The SDC counts every port budget from the register nearest the mean clock
arrival. The top's sign-off and its hand-off SDC take the mean of the
top's registers; the flat session takes the mean of both levels'
registers. On run 15's layout the tiles' registers arrived at 395 to
437 ps at FF on average by tile, against the top's 445 ps (a flat session
of ``build/probe9``, not committed), so the flat reference lies earlier
and an input port's earliest data arrives earlier against the same
capture: the top's port paths lose that difference of hold in flat timing
alone (-16.0 ps at ``tri_data[6]``). Closing it at the cause means
bringing the tiles' registers to the top's mean, that is, the tiles'
clock pins later by some 30 to 50 ps; that helps setup into the tiles and
costs setup out of them, and was not tried in this run.

9 Open after run 16
===================

- ``u_tile_0/bc_data[165]`` at 81.1 ps at SS against the views' 80 ps:
  its driver is a BUFx24 at SLVT, and the edge is slow on the wire; a
  repeater needs new wiring (``signoff/pending``). Global route had shown
  two pins over the limit (83.3 and 86.4 ps) after its slew repair, which
  holds the drivers' pins to the limit but let these loads' far ends
  exceed it.
- The flat port hold at FF (section 8).
- The SRAM band gate's enable (+31.3 ps at SS after the skew stage, -23.4
  to -2.5 ps at global route): the gate hangs on the north trunk's root,
  ahead of the FIFO banks' 14 and 15 delay buffers.
- The views against flat timing, 4 of 20 items (handoff-compare-6).
- The clean-clone ``make signoff`` of both levels; release 1.0.
