.. ============================================================================
.. top_run_13.rst
.. Run 13: wake ports, reset copies, tile views from the SPEF, both levels
.. ============================================================================

=========================================================
Run 13: wake ports, tile views from the SPEF, both levels
=========================================================

Run 13 lays out both levels again from the RTL of deda6cd. It is the first
run with the wake ports, the reset pipe's kept copies and tile views read
from the tile's SPEF, and the first top run whose tree groups the band
roots' free registers and repairs shift hold at its own margin. The tile was
built at 7531204 to 8cccd08 (the hold ECO), the top at 8cccd08.

1 Changes and their causes
==========================

=============================  ===========================================  ==========================
change                         cause (run and figure)                       commit
=============================  ===========================================  ==========================
wake ports: ``bc_wake``,       the tile's gates took their enables from     deda6cd
``cu_wake``, ``res_wake``,     the valid inputs; flat setup missed the
each a clock ahead of its      root gate's enable by 88.2 ps at SS, and
valid, registered on the       the mergers' root gate by 26.2 ps, from
receiver's free clock          ``res_valid`` (own-checks-4)
reset copies kept apart        synthesis merged ``rst_south_n`` and the     deda6cd
(``(* keep *)``)               eight ``rst_tile_n`` into ``rst_north_n``;
                               one flop reset all eight tiles, and flat
                               setup missed by 111.4 ps into tile 0
tile views from the stage's    in-session extraction left the timer's       7531204
SPEF, with a check that a      nets unannotated; ``res_valid``'s arc was
loaded driver has parasitics   100 ps early at SS (the views of run 12)
free registers of the band     four port registers 126 to 138 ps after      7531204
roots grouped, a buffer each   the mean, port skew 120.8 ps
                               (top-signoff-4)
shift hold at 10 ps, then      6,266 of 7,966 hold buffers drove an SI      7531204
functional hold at the full    pin (run 12)
margin
slew repaired again after the  18 data pins over 200 ps at SS               f080933
hold buffers at global route   (top-signoff-4)
hold ECO by slower flavours    the routed tile missed hold at FF on         8cccd08
                               ``bc_data[138]`` (-10.96 ps in the flow)
=============================  ===========================================  ==========================

The bench passes with the new RTL (15 of 15, 333 triangles per kcycle,
34 clocks of latency), so throughput and latency are unchanged.

2 Tile
======

The tile was laid out again from synthesis (42,909 cells). Setup was
-57.3 ps at global route (a lane path, against -37.6 ps in the tile of
tile-signoff-5), and the routed tile met setup after 85 SLVT swaps in seven
rounds (+8.5 ps). Hold at FF was -10.96 ps in the flow on one input,
``bc_data[138]`` into ``data_edge[138]``: its port buffer had met the 10 ps
margin at global route (+9.9 ps), and the broadcast gate's leaf, once
routed, reached the register later. The ECO's new hold pass swapped that
buffer from LVT to RVT, and the flow's figure went to -1.4 ps. The whole
sign-off passes (tile-signoff-6).

=============  ==============================================================
check          tile-signoff-6 (8cccd08), ``--record``
=============  ==============================================================
verdict        SIGNOFF PASS, 27 passed; not applicable: frozen, macros,
               antenna, rebuilt, levels, faults, record (written)
slack          setup +8.5 ps, hold +5.1 ps
goals          die 9,585.1 um2 against 9,700
power          11.76 mW
=============  ==============================================================

The tile's views now carry its wire delay. ``res_valid``'s clock-to-output
arc at SS starts at 515.9 ps (run 12's views: 424.7 ps), and each of the
three views reports 0 loaded drivers without parasitics.

The layout picture is ``tile_route_13.png``. Its lower west is empty as in
earlier runs; the floorplan document's section 2.2 says why the cluster is
kept.

3 Top clock tree
================

The band roots carried 19 north and 76 south clock pins (gates included).
Their free registers were grouped into 8 north and 12 south groups. The
bands report after the stage's repair, estimated:

::

  band     pins    min ps   mean ps    max ps  sigma ps   slew ps   over  worst slew pin
  north    2037     694.5     774.9     832.5      16.1      37.8      0  trunk_tri_valid_1[3]$_SDFF_PN0_/CLK
  south    5824     610.1     756.2     861.1      54.3      34.3      0  u_fine_0.cu_valid$_SDFF_PN0_/CLK
  row         8     331.8     378.1     413.9      25.2      29.2      0  u_tile_7/clk

No clock pin is over 60 ps of slew in the estimate (run 12: 9 south pins,
133.4 ps). The port registers' spread fell from 599 to 827 ps around a mean
of 761 ps (run 12) to 610 to 827 ps around 769 ps: the grouped free port
registers now arrive at most 57.9 ps after the mean (run 12: 137.6 ps), but
``upd_credit`` arrives 69.9 ps before it. The south band's sigma rose from
24.1 to 54.3 ps; the builder balances the groups' buffers with the gates
coarsely.

Hold repair at the tree: the shift pass inserted 2,676 buffers and the
functional pass 3,808 before the 10% cap (RSZ-0060), 6,484 in all against
3,459 in run 12. The two passes each take the cap, so splitting them did not
lower the count. The stage ended at setup -6.6 ps and hold +9.1 ps
(estimated), against -60.7 ps and -98.1 ps in run 12.

4 Stages
========

=====================  ======================  ======================
figure                 run 12                  run 13
=====================  ======================  ======================
placed WNS             +4.9 ps                 +2.2 ps
tree WNS, hold         -60.7 ps, -98.1 ps      -6.6 ps, +9.1 ps
tree hold buffers      3,459 (cap)             6,484 (cap on the
                                               second pass)
global route repair    608 slew misses, 629    468 and 161 slew misses,
                       buffers; 4,507 hold     553 and 188 buffers;
                       buffers                 552 shift and 2,076
                                               functional hold buffers
global route WNS, TNS  +15.1 ps, 0             -17.1 ps, -87.8 ps
global route hold      -19.1 ps (FF)           -0.5 ps (FF)
cells after global     34,926                  37,076
route
=====================  ======================  ======================

The worst setup path at global route enters at ``upd_data[9]`` on the east
edge (x = 840.8 um) and ends at the distributor's port register, which
stands 360 um west of the pin near the die's centre; five SLVT buffers take
270 ps of the 450 ps inside budget. Detailed routing was started with this
miss (-17.1 ps estimated), since a second global route would have pushed the
routed result past the time this run had.

5 Routing and ECO
=================

Detailed routing took 5,856 s of router time (6,011 s for the stage) on
eight threads, peak 24.2 GB, and its passes went 16,195, 2,504, 1,945, 168,
4, 2, 2 and 0 violations. On the flow's own extraction, setup was -61.2 ps
and hold -17.1 ps (FF). The threshold swaps took 255 cells to SLVT in one
round (setup -7.7 ps), and the new hold pass took 17 and then 4 cells one
flavour slower (hold -14.0 ps in the flow). Its first version stopped on an
STA assertion after the first swap on the top (a timing update invalidated
the paths found before it); 6b9a0c2 collects the candidates first, and the
stage was run again from the routed database. The tile's stage, with one
candidate, ran the first version; with a single swap both versions do the
same. The top's stages from the floorplan to routing were built at 8cccd08,
the ECO and finish at 6b9a0c2, with ``make finish-top -o abstract-tile`` so
that the tile, whose ECO stamp names the first version, was not built again.

The layout picture is ``top_route_13.png``.

6 Sign-off
==========

``signoff run signoff/zcull.toml -j 8 --record`` ran on run 13's final
database (top-signoff-5) with the pending list of run 12. Its verdict is
SIGNOFF FAIL: 26 checks pass, slack is open, and clocks and electrical
failed: clocks on port skew and on the row for clock slew, which no longer
matched a miss, and electrical on a port without a buffer, which had no row.
The pending list was rewritten from this run, item by item, and the record
(``runs/signoff.csv``) was written again. Slack, clocks, electrical and
rebuilt were run again with the new list (top-signoff-5b, ``--only``):
rebuilt passes, and slack, clocks and electrical are open, each miss under
its own row.

=============  ==============================================================
check          result (top-signoff-5)
=============  ==============================================================
passed         lock, placement, size, structure, design, crossings,
               parasitics, corners, grid, equiv, bench, rtl, power,
               coverage (100% lines, 99.7% branches), exceptions,
               constrained, sdc, lvs (0 of 38,362 nets open), macros, ir
               (1.05% VDD, 1.04% VSS), routing, mutants (29 of 30, 18 of
               20), gatesim (24 runs), drc (258 rules, clean), levels (the
               tile's whole run passes), goals (333 triangles per kcycle,
               34 clocks, die 156,430 um2 against 160,000)
slack          setup -7.7 ps at SS on 2 endpoints (``rst_south_n`` into
               ``u_fine_7``'s root gate enable); hold -16.0 ps at FF on 30
               endpoints (``tri_data[63]`` into ``u_input.port_data[63]``)
               and -5.6 ps at TT on 4 (an SI hop into
               ``fine_rsp_data[414]``), in both modes; hold at SS met
clocks         port skew 74.2 ps at SS and 56.9 ps at TT (FF met), the
               ``u_input`` port registers late; clock slew met at TT
electrical     ``tri_valid``'s port net drives a hold buffer and an AO21
               directly; 2 pins over 200 ps at SS (``u_tile_3/scan_in[1]``
               219.6 ps)
rebuilt        not applicable in this run (no entry yet); after the views
               were copied (d079046), ``--only rebuilt`` passes 8 of 8 on
               each level (rebuilt-13)
=============  ==============================================================

7 Own checks
============

Own-checks-5 ran on both routed netlists of run 13 (``make scan-shift-tile
scan-shift-top four-state flat-timing shares utilization``; the power
ratios and the drop as the levels add were still running when this record
was written and keep their run 12 figures in the README).

=================  ========================================================
check              result
=================  ========================================================
scan shift         pass: the tile's chains and the top's 16 chains
four-state         pass
shares             SLVT 15.98% tile, 2.64% top, 14.87% block (limit 28%);
                   gated flops 99.93% tile, 99.11% top, 99.77% block
utilization        tile 59.03% (50 to 65%), channels 10.152 um (at most 12)
flat timing        fails. Setup -65.9 ps at SS: ``bc_data_0[159]`` into
                   ``u_tile_0/data_edge[159]`` and the broadcast data of
                   tile 7, the ends of the trunks. Hold -29.3 ps at SS and
                   -42.3 ps at FF in functional mode, -11.2 ps and -23.4 ps
                   in shift mode. The root gate enables (-88.2 ps) and the
                   free-clock reset register (-111.4 ps) of own-checks-4
                   are gone
=================  ========================================================

The flat setup miss on the broadcast data is not seen through the tile's
views, which gave the top's sign-off no miss on those pins. The views now
carry the tile's wire delay, so the difference lies elsewhere: the slew of
the long trunk wires at the tile's pins against the view's tables, or the
broadcast gate's leaf inside the tile, are the first suspects. ``make
handoff-compare`` (handoff-compare-2, on the views of run 13) compares the
views with flat timing by path class, against the 10 ps that finding C5
asks for:

======================================  =========  =========
class (view against flat, ps)           SS         FF
======================================  =========  =========
tile, setup, register to output         0.7        0.7
tile, setup, input to register          37.2       19.9
tile, hold, input to register           29.2       16.8
tile, hold, register to output          26.5       13.5
top, setup, register to output          2.4        2.2
top, setup, input to register           51.6       29.1
top, setup, input to gate               passes     18.8
top, hold, input to register            59.4       33.6
top, hold, input to gate                39.2       passes
top, hold, register to output           28.7       14.5
======================================  =========  =========

Reading the SPEF brought setup from register to output within 1 ps (100 ps
early in run 12's views). The input classes and hold still differ by 13 to
59 ps, so the views' constraint arcs, not only their wire delay, miss what
the flat layout sees; this is where the flat miss on the trunk ends comes
from, and it stays open.

8 Open after run 13
===================

- Setup -7.7 ps from the one south reset register into the fine
  controllers' gate enables: the reset pipe has a copy per tile but one per
  band for the controllers and mergers.
- Hold at FF on the input ports and the one SI hop; 9,112 hold buffers, the
  cap reached on the tree's second pass.
- Port skew 74.2 ps; the south band's sigma of 54.3 ps.
- ``tri_valid`` without a port buffer; two slew pins.
- Flat timing on the trunk ends, and views against flat by class.
- Power ratios and the drop as the levels add on run 13; the clean-clone
  ``make signoff``; release 1.0.
