.. ============================================================================
.. top_run_14.rst
.. Run 14: port registers balanced, derated views, reset copies, top only
.. ============================================================================

==========================================================================
Run 14: port registers balanced, views with derated arcs, reset copies
==========================================================================

Run 14 lays out the top again on run 13's tile, whose database is
unchanged and whose views were written again with the derates carried into
their setup and hold arcs. The top was built at e10f3bd (stages from the
floorplan to global route) and at the commits named in section 5 for the
stages after it.

1 Changes and their causes
==========================

=============================  ===========================================  ==========================
change                         cause (run and figure)                       commit
=============================  ===========================================  ==========================
a reset copy for each fine     one south copy missed setup by 7.7 ps into   e15612b
controller (``(* keep *)``)    ``u_fine_7``'s root gate enable, 400 um
                               away (top-signoff-5)
port registers balanced        port skew 74.2 ps at SS: the output          e15612b, bee6e08
after the tree: a delay        registers behind ``u_output``'s gates 39 ps
buffer ahead of early ones,    early, the leaves that ``split_wide_leaves``
late ones taken up the tree    had put a level deeper 35 to 44 ps late,
to the level nearest the mean  and input-port hold -16.0 ps at FF behind
                               them (top-signoff-5)
``tri_valid`` port buffer      its port net met an AO21 and a hold buffer   e15612b
                               (top-signoff-5)
tile views with the derates    the views were 37.2 ps (setup) and 29.2 ps   bee6e08
in their setup and hold arcs   (hold) kinder than flat on the tile's
                               inputs at SS (handoff-compare-2); without
                               derates on both sides 3.4 and 1.8 ps
tiles' early derate 0.90 in    a view's clock-to-output table comes from    bee6e08
the top's SDC                  the late path and early analysis reads it
                               too: 24 to 28 ps above flat at SS
slew repair with ``scan_en``   the tiles' ``scan_in`` gates are constant    e10f3bd
free at the tree and global    with it held, so one 194 um net went
route                          unrepaired (219.6 ps, top-signoff-5)
=============================  ===========================================  ==========================

The RTL change adds eight flops (7,854 against 7,846 at synthesis) and no
logic; the reset reaches every controller on the same clock as before.

2 Tile views
============

The tile's database is run 13's (tile-signoff-6). Its views were written
again (``make abstract-tile``), one corner a session, with the derate step
of ``flow/common/view_derate.tcl``: each of the 383 inputs with a path had
its setup and hold arcs raised by the difference between its derated and
nominal slack, at most 33.3 ps at SS and 18.1 ps at FF. Compared with flat
timing on run 13's tile (compare-derate-13), every class then agrees within
3.6 ps at SS and FF, and every port within 11.1 ps at SS and 6.8 ps at FF,
register to output included once the view's early delays take the 10%
derate that the top gives them.

3 Top clock tree
================

The band roots carried 16 north and 87 south clock pins; their free
registers went into 6 north and 21 south groups, and 108 leaf buffers split
the wide clock nets. The port-register balance then took the 600 port
registers from 682.7 to 813.2 ps around a mean of 737.7 ps to 726.4 to
755.4 ps around 740.8 ps, in two rounds and 40 buffers (estimated at SS).
The bands report after the stage's repair, estimated:

::

  band     pins    min ps   mean ps    max ps  sigma ps   slew ps   over  worst slew pin
  north    2034     655.5     757.8     831.1      18.9      32.4      0  bc_param_valid_1[3]$_SDFF_PN0_/CLK
  south    5835     599.5     741.1     834.5      28.1      54.0      0  u_merger_0.g_quadrant[2].read[8]$_SDFFE_PN0P_/CLK
  row         8     340.1     365.1     388.4      20.7      29.2      0  u_tile_3/clk

The south band's sigma fell from 54.3 to 28.1 ps. Tile 0's registers
arrive 41.0 ps and tile 3's 29.5 ps after the top registers they exchange
data with; the tile tree can only delay a tile, and these two needed none.

Hold repair at the tree: 2,717 shift and 3,814 functional buffers, the
second pass again at its 10% cap (RSZ-0060). The stage ended at setup
-34.9 ps (``upd_data`` inputs into the distributor's port registers,
whose hold buffers take 290 ps at SS of the 450 ps inside the budget) and
hold +12.9 ps (estimated).

4 Stages
========

=====================  ======================  ======================
figure                 run 13                  run 14
=====================  ======================  ======================
placed WNS             +2.2 ps                 +10.1 ps
tree WNS, hold         -6.6 ps, +9.1 ps        -34.9 ps, +12.9 ps
tree hold buffers      6,484 (cap on the       6,531 (cap on the
                       second pass)            second pass)
global route repair    553 and 188 slew        428 and 136 slew
                       buffers; 552 shift      buffers; 445 shift and
                       and 2,076 functional    3 functional hold
                       hold buffers            buffers (RSZ-0064)
global route WNS       -17.1 ps                +9.8 ps
global route hold      -0.5 ps (FF)            -13.0 ps (FF), a tile
                                               output into a merger
cells after global     37,076                  36,909
route
=====================  ======================  ======================

Global route's functional hold pass found 1,960 endpoints inside its 20 ps
margin and inserted 3 buffers before it stopped (RSZ-0064); the tiles'
outputs into the mergers' gather registers, now read with the 10% early
derate, were left at -13.0 ps at FF. Detailed routing was started with
that miss, since the routed ECO stage cannot add cells (section 5).

5 Routing and ECO
=================

Detailed routing took 7,561 s for the stage (router 2 h 3 min on eight
threads, peak 25.1 GB); its passes went 15,820, 2,554, 2,010, 66, 10, 10,
then 2 for seven passes, and 0 at the 17th. On the flow's own extraction,
setup was -41.2 ps and hold -32.8 ps (FF). The threshold swaps took 210
cells to SLVT in one round (setup +4.3 ps); the hold pass took 23 cells one
flavour slower and left hold at -32.8 ps at FF and -24.6 ps at SS: the worst
paths run from a tile's ``res_rect`` output straight into a merger's
``gather_result`` register with no top cell between them, so there is no
cell to slow. The layout picture is ``top_route_14.png``.

The routed repair stage, which could add hold buffers there, was tried on
run 13's database beside this run's router: it added 173 cells, resized 47
and cleared 1,471 nets, and its first route attempt grew to 22 GB in the
first pass and was stopped by the kernel's out-of-memory killer at 12
minutes (its score had been raised so that it, and not this run's router,
would be stopped). It has still not routed to the end.

6 Sign-off
==========

``signoff run signoff/zcull_tile.toml -j 4 --record`` on run 13's tile
with the new views (tile-signoff-7, d9623a3) ends in SIGNOFF PASS: 28
checks pass, rebuilt included (8 of 8), setup +8.5 ps, hold +5.1 ps, die
9,585.1 um2, IR 0.18%.

``signoff run signoff/zcull.toml -j 8 --record`` on run 14's final
database (top-signoff-6, d9623a3, with run 13's pending list) ends in
SIGNOFF FAIL, 26 checks passed:

=============  ==============================================================
check          result (top-signoff-6)
=============  ==============================================================
passed         lock, rebuilt (8 of 8), size, structure, placement, design,
               equiv, parasitics, corners, crossings, grid, rtl, bench,
               coverage (100% lines, 99.7% branches), macros, power,
               exceptions, constrained, sdc, gatesim (24 runs), lvs, ir
               (1.04%, 7.30 mV), routing, mutants (29 of 30, 18 of 20),
               drc (clean on 323 of 1,615 windows), goals (333 triangles
               per kcycle, 34 clocks, die 156,430 um2)
slack          setup met at every corner (+4.3 ps at SS); hold -24.6 ps at
               SS (12 endpoints), -29.0 ps at TT (22), -32.7 ps at FF (46),
               in both modes: ``u_tile_3/res_rect[10]`` into
               ``u_merger_0.g_quadrant[3].gather_result[10]`` and its
               neighbours; the rows of run 13 for setup and for hold at
               the input ports no longer matched
clocks         port skew 52.9 ps at SS (``u_input.port_data[107]``; the
               check counts 63 of 600 port registers over), TT and FF met;
               clock slew 56.8 ps at TT, met; the TT port-skew row no
               longer matched
electrical     every item met; the rows for the port buffer and the two
               slew pins no longer matched
levels         failed: the tile's sign-off, started beside it, had emptied
               the tile's report when this check read it
=============  ==============================================================

Its power figure is 84.6 mW (185.8 nJ over the workload run's 2,196 ns,
73.1 mW of it the SRAM macros), where top-signoff-5 recorded 178.4 mW for
run 13; the bench's figures are unchanged, and the difference is not
traced. The pending list was rewritten from this run and ``make signoff``
now runs the top's sign-off after the tile's. The whole run was started
again with the new list (top-signoff-6c, section 8).

7 Own checks and views
======================

Own-checks-6 ran on both routed netlists of run 14.

=================  ========================================================
check              result
=================  ========================================================
scan shift         pass: the tile's chains and the top's 16 chains (15 of
                   2,560 flops, one of 2,558; 7,854 of 7,854 top flops)
four-state         pass
shares             SLVT 15.98% tile, 2.42% top, 14.85% block (limit 28%);
                   gated flops 99.93% tile, 99.01% top, 99.75% block
utilization        tile 59.03% (50 to 65%), channels 10.152 um (at most 12)
power ratios       full load 160.548 mW (tiles 149.1, top 11.4), one
                   quadrant 47.950 mW (29.87%), idle 6.764 mW (4.21%)
drop as the        9.61 mV VDD (1.37%, ``u_tile_3``), 11.94 mV VSS (1.71%,
levels add         ``u_tile_4``)
flat timing        fails. Setup -34.3 ps at SS into ``u_tile_7`` and
                   ``u_tile_0`` (``data_edge``, the trunks' ends; -65.9 ps in
                   run 13); hold -28.7 ps at SS and -33.4 ps at FF in both
                   modes, ``u_tile_3``'s outputs into ``u_merger_0``'s
                   gather registers, as the sign-off reports them
=================  ========================================================

Through the views, the trunk-end paths meet (``u_tile_7/bc_data[59]``
+7.7 ps at SS, against -34.3 ps flat). The broadcast nets reach the end
tiles' pins at 124 to 160 ps of slew at SS and the middle tiles' at 55 to
60 ps, and the views' setup arcs are scalars, so they cannot follow it.

``make handoff-compare`` on the views of run 14 (handoff-compare-3) fails
6 of 20 items, against every input and hold class in handoff-compare-2:
the tile's inputs at SS by 11.1 and 10.1 ps, the top's at SS by 15.6 and
14.2 ps, and the top's register-to-output hold by 27.4 ps at SS and 19.1
ps at FF, with its view the more pessimistic. The integration notes,
section 10, give the table.

8 Sign-off again, release of the tile
=====================================

With the rewritten pending list, ``signoff run signoff/zcull.toml -j 8
--record`` ran again on the same database (top-signoff-6c) after the tile's
run had ended. Its verdict is SIGNOFF OPEN: 28 checks pass, levels among
them, and slack and clocks are open, each miss under its own row. The
tile's release run (``--release``, tile-release-7) ends in SIGNOFF PASS
with 29 checks. The top's release run was not started: its bars allow
nothing open, and slack and clocks are.

9 Open after run 14
===================

- Hold at the tiles' outputs into the mergers' gather registers (-32.7 ps
  at FF): hold buffers at these D pins, at global route with the doubled
  early derate in force, or in a routed repair stage that routes to the
  end.
- Port skew 52.9 ps at SS: the balance runs on estimated clock wires; the
  same step on global-route parasitics is the next attempt.
- Flat setup at the trunks' ends: tile views whose setup arcs follow the
  input slew, or a slew bound at the tiles' inputs in the top's SDC.
- The clean-clone ``make signoff`` of both levels and release 1.0.
