.. ============================================================================
.. top_run_15.rst
.. Run 15: port registers against the mean of all registers, port gates
.. lifted at global route, hold at the end of global route, clock flavours
.. ============================================================================

==========================================================================
Run 15: port gates lifted on the routes, hold at global route's end
==========================================================================

Run 15 lays out the top again on run 13's tile and run 14's views, both
unchanged. Synthesis, floorplan and placement are run 14's (their inputs did
not change). The tree was built at the working tree of ef4fd1b, global
route and routing ran at the working tree before ef4fd1b (the committed
global route differs only by a fallback step that inserted nothing in this
run, FLW-0075 "0 delay cells", and by comments), and the skew stage and the
finish at 1081199.

1 Changes and their causes
==========================

=============================  ===========================================  ==========================
change                         cause (run and figure)                       commit
=============================  ===========================================  ==========================
port registers balanced        sign-off counts port skew from the mean of   ef4fd1b
about the mean of all flops    all 7,854 flops (677.2 ps at SS), while the
                               tree balanced them about their own mean
                               (694.3 ps); ``u_input.port_data[107]``
                               came 52.9 ps after the first
                               (top-signoff-6c)
port gates lifted at global    on run 14's extraction the mean of all       ef4fd1b
route (``lift_port_gates``)    flops came 27 ps earlier than on the tree's
                               estimate and the 413 port registers behind
                               ``u_input``'s record gate did not: 33 ps
                               after it on average, 57 ps at worst
hold repaired again at the     global route's hold pass met its margin,     ef4fd1b
end of global route            and the moves and swaps after it left
                               -13.0 ps at FF (-32.7 ps routed) at the
                               tiles' outputs into the gather registers
clock-flavour swaps after the  run 15 routed with hold -17.2 ps at FF and   1081199
threshold swaps (skew stage)   setup -6.4 ps at SS on paths with no data
                               cell left to swap (section 5)
=============================  ===========================================  ==========================

2 Clock tree
============

The port-register balance now targets the mean of all flops. On the tree's
estimate that mean and the port registers' own lie within 1 ps of each
other, so the step did as in run 14: the 600 registers went from 682.7 to
813.2 ps to 727.7 to 755.4 ps about 740.1 ps, with 43 buffers (40 in run
14). The stage ended at setup -34.9 ps and hold +12.9 ps (estimated), with
2,717 shift and 3,815 functional hold buffers, the second pass again at its
cap (RSZ-0060).

3 Global route
==============

On the first global routes the port registers lay from 34.5 ps before the
mean of all flops to 70.7 ps after it (clock gates' pins aside;
``groute_port_registers_routed.txt``). ``lift_port_gates`` moved two clock
pins up their buffer chains:

======================================  ===========  ==================  ================
gate                                    port flops   after the mean      pin moved ahead
                                                     (global routes)     of
======================================  ===========  ==================  ================
``u_input.u_record_gate.u_icg``         413          +46.7 ps            ``delaybuf_61_clk``
``clock_north_free_1``                  3            +60.6 ps            ``delaybuf_57_clk``
======================================  ===========  ==================  ================

Routed again, the port registers lay within 35.8 ps of the mean
(``bin_data[68]`` before it, ``record_data[26]`` after it). The first
trials of the step on run 14's tree stopped the resizer with EST-0104
(inconsistent parasitics state), whether the new connection was made inside
an incremental route or ahead of a new global route; an estimate from the
placement ahead of the new global route cleared it.

=======================  ======================  ======================
figure                   run 14                  run 15
=======================  ======================  ======================
first setup pass         +16.0 ps                +2.5 ps (2 endpoints
                                                 inside the 15 ps margin)
hold passes              445 shift, 3            199 shift, 3
                         functional (RSZ-0064)   functional (RSZ-0064)
end-of-stage hold round  none                    hold +3.1 ps at FF:
                                                 2 shift and 98
                                                 functional buffers
stage end                setup +9.8 ps, hold     setup +0.6 ps, hold
                         -13.0 ps (FF)           +19.9 ps (FF)
cells                    36,909                  36,524
=======================  ======================  ======================

The worst setup path at the stage's end runs from
``u_distributor.port_data[0]``, whose clock passes ten delay buffers, to
``u_distributor.stale[5]`` (+0.6 ps).

4 Routing
=========

Detailed routing took 7,264 s (router 1 h 58 min on eight threads, peak
25.1 GB); its passes went 11,616, 2,261, 1,593, 63, 6, 6, then 0.

5 ECO
=====

On the flow's own extraction the routed top read setup -48.7 ps at SS and
hold -17.2 ps at FF. The threshold swaps took 184 cells to SLVT (setup
-6.4 ps, ``bc_data_1[59]`` into ``u_tile_7``, at the trunk's end, whose
cells were all SLVT by then) and 2 cells a flavour slower for hold, which
left eight hold misses at FF, all of tile 3's outputs straight into
``u_merger_0``'s gather registers. Global route had put those paths at
+19.9 ps or better: its routes put the tile clock feed (``tile_clock_west``
and ``u_tile_3_clock``) about 35 ps later than routing does, and the
launch side gained that much.

The skew stage (``flow/zcull/skew.tcl``) swaps clock cells, whose flavours
share one layout:

- ``u_tile_3_clock`` and ``u_tile_3_clock_delay_0`` one flavour slower
  (LVT to RVT), for tile 3's output hold: FF hold -17.2 to -4.0 ps;
- ``u_tile_7_clock`` one flavour slower, for the setup miss into tile 7:
  setup -6.4 to +5.2 ps;
- six gate branches of ``u_merger_0``'s gather registers (24 cells) one
  flavour faster, for the hold left: +3.1 ps at FF.

Swaps on tiles 1 and 2 were tried and undone (hold 0.01 ps worse). The
finish then read setup +5.2 ps at SS and hold +3.1 ps at FF (both modes,
shift read with ``scan_en`` at 1). The layout picture is
``top_route_15.png``.

6 Sign-off
==========

The hand-off views of run 15 were built and committed (01579b8) before the
sign-off runs, so that the ``rebuilt`` check compares them.

A first ``signoff run signoff/zcull.toml -j 8 --record`` (top-signoff-7a)
was stopped once its timing checks had run: slack and clocks failed only on
the pending rows of run 14, each reported as "nothing fails under the
pending row ... remove the row" (hold in both modes at SS, TT and FF, port
skew at SS). Its timing, by ``signoff``'s own extraction:

======  =============  =============  =============  =============
corner  setup, func    hold, func     setup, shift   hold, shift
======  =============  =============  =============  =============
SS      +5.2 ps        +21.0 ps       +4.97 ns       +21.0 ps
TT      +136.9 ps      +12.6 ps       +5.22 ns       +12.6 ps
FF      +186.3 ps      +3.1 ps        +5.38 ns       +3.1 ps
======  =============  =============  =============  =============

The worst hold at FF is ``u_merger_0.g_quadrant[3].gather_result[6]``, the
path that missed by 32.7 ps in run 14; at SS, a FIFO bank's SRAM pin.

With those rows removed (01579b8), a ``--record`` run and a ``--release``
run (own ``--out``) were started side by side with the own checks. The
kernel's out-of-memory killer stopped the ``--record`` run's own process
(8.6 GB) and the ``--release`` run's router in the routing check, so:

- top-release-7a ran every check but one to its end: 29 passed, lock,
  rebuilt (8 of 8), slack (every mode and corner), clocks (port skew and
  clock slew at every corner), electrical, equiv, lvs, ir, gatesim,
  mutants, drc (clean on its 323 of 1,615 windows), levels and goals
  among them. It failed ``routing`` (its router was stopped by the kernel,
  exit -9) and ``record`` (``hold_slack_ns`` +0.003 ns against the
  recorded -0.033 ns of run 14, which the release bars hold within
  0.02 ns). Its power figure is 178.7 mW.
- The ``--record`` run (top-signoff-7b) ended without a verdict.

The ``--record`` run was started again alone (top-signoff-7c, at 68a413e)
and ends in **SIGNOFF PASS**: 30 checks pass, none open. Its figures:
setup +5.2 ps at SS, hold +3.1 ps at FF (as above); port skew 36.3 ps at
SS, 34.9 ps at TT and 35.4 ps at FF (``u_input.port_data[107]``, about
means of 680.9, 513.6 and 418.2 ps); clock slew 58.6 ps at TT; IR drop
1.05% on VDD (7.34 mV) and 1.04% on VSS; DRC clean on 323 of 1,615
windows; LVS clean; mutants 29 of 30 and 18 of 20; die 156,430 um2; power
178.7 mW. The figures are in ``runs/signoff.csv``.

With those figures recorded, ``signoff run signoff/zcull.toml -j 8
--release`` (top-release-7b, at a5f021c, own ``--out``, alone but for the
CI dry run) ends in **SIGNOFF PASS** with 31 checks, ``record`` among them.

7 Own checks and views
======================

Own-checks-7 ran on both routed netlists of run 15 (the tile's is run 13's).

=================  ========================================================
check              result
=================  ========================================================
scan shift         pass: the tile's chains and the top's 16 chains (15 of
                   2,560 flops, one of 2,558; 7,854 of 7,854 top flops),
                   once the scan bench had models for the ICGx4 flavours
                   that the skew stage swaps in (c8831ad; before it, the
                   check stopped on "no model for ICGx4_ASAP7_75t_L")
four-state         pass
shares             SLVT 15.98% tile, 2.22% top, 14.85% block (limit 28%);
                   gated flops 99.93% tile, 99.01% top, 99.75% block
utilization        tile 59.03% (50 to 65%), channels 10.152 um (at most 12)
power ratios       full load 160.526 mW, one quadrant 47.927 mW (29.86%),
                   idle 6.791 mW (4.23%)
drop as the        9.61 mV VDD, 11.94 mV VSS (limit 14 mV)
levels add
flat timing        fails. Setup -39.8 ps at SS into ``u_tile_7`` and
                   ``u_tile_0`` at the trunks' ends (section 8); hold
                   -14.7 ps at FF at ``rst_n`` into ``rst_pin_n``, a port
                   path whose budget the flat session counts from the mean
                   of both levels' registers (the top alone meets it). Every
                   path across the tiles' edges meets hold: +7.6 ps at FF
                   (the gather registers, -33.4 ps in run 14), +42.2 ps at
                   SS; shift mode passes at SS and FF
=================  ========================================================

``make handoff-compare`` on the views of run 15 (handoff-compare-4) fails
the same 6 of 20 items as handoff-compare-3, by the same amounts within
0.4 ps: the tile's inputs at SS (11.1 and 10.1 ps), the top's at SS
(``scan_in[5]``, 15.6 and 15.8 ps) and the top's register-to-output hold
(``upd_credit``, 27.4 ps at SS, 19.0 ps at FF, the view the more
pessimistic).

8 The views' input slew
=======================

The tile's views are written with no driving cell on any input (the
driving cell of ``clk`` would enter every arc), so their setup and hold
arcs are measured at an ideal input slew. Written again from run 13's tile
at SS with ``set_input_transition`` on every input but ``clk``
(view-slew-13, scratch views, not committed), the 383 inputs' setup arcs
rise by 18.4 to 23.3 ps at 60 ps of slew and by 38.5 to 57.4 ps at 150 ps,
and their hold arcs fall by 15.5 to 20.8 and 38.9 to 53.3 ps.
``bc_data[59]``'s setup arc goes from +2.6 to +21.3 and +56.2 ps. The top
delivers 55 to 60 ps at the middle tiles and 124 to 160 ps at the trunks'
ends, so the top's sign-off through the views is optimistic on the tiles'
inputs by about 20 ps in the middle and 40 to 55 ps at the ends, which is
what flat timing shows (-39.8 ps against +5.2 ps). This is open: the fix
needs views written at a stated input slew with that slew as a limit on the
tiles' input pins, or broadcast register stages near the tiles, and a top
laid out again on them.

9 Open after run 15
===================

- Flat setup at the trunks' ends (section 8), and with it the top's
  sign-off reading of the tiles' inputs.
- The flat port hold at ``rst_n`` (-14.7 ps at FF) under the flat
  session's own port budgets.
- The views against flat timing, 6 of 20 items (handoff-compare-4).
- The clean-clone ``make signoff`` of both levels; release 1.0.
