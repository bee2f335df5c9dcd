.. ============================================================================
.. top_run_17.rst
.. Run 17: the routed repair stage on run 16, repeaters and the tiles' lag
.. ============================================================================

==========================================================================
Run 17: repeaters and the tiles' clock lag on the routed top
==========================================================================

Run 17 starts from run 16's routed top after its threshold and
clock-flavour swaps (``skew.odb``, with run 16's routed extraction) and
runs the routed repair stage (``flow/zcull/repair.tcl``) on it. Every
earlier stage is run 16's: their inputs did not change, and ``make`` read
them as up to date. The tile is run 13's, with its views at an 80 ps input
slew.

1 Changes and their causes
==========================

=============================  ===========================================  ==========================
change                         cause (run and figure)                       commit
=============================  ===========================================  ==========================
one repeater (BUFx12f, SLVT)   ``u_tile_0/bc_data[165]`` at 81.1 ps at SS   this run's
on each data net over its      against the views' 80 ps (top-signoff-8):
slew limit less 5%, halfway    its BUFx24 driver, already SLVT, stands
from driver to loads           81 um from the pin, and the routed wire
                               (22 fF) sets the edge
delay buffers (BUFx4, LVT)     flat hold -16.0 ps at FF on the input        this run's
ahead of each tile's leaf      ports (own-checks-8): at FF the tiles'
clock buffer, until its pin    33,104 registers arrived at 354.9 ps on
arrives about 35 ps later at   average and the top's 7,854 at 403.7 ps, so
FF (at most four)              the flat budgets' reference (364.3 ps) lay
                               39.4 ps ahead of the top's; hold buffers on
                               the inputs would take their setup at SS
                               (32.9 ps at the least)
only the changed cells' nets   run 17a: with the 1,044 nets of untouched    this run's
routed again                   pins at the router's window edges added,
                               the router left 3,430 violations after its
                               first pass and stopped in its third with
                               DRT-1231
the finish takes the repair    the repair stage now makes only these        this run's
stage's database               changes; ``TOP_REPAIR=0`` takes the
                               clock-flavour swaps' database
=============================  ===========================================  ==========================

2 Repair stage
==============

On run 16's routed extraction after the swaps, the stage found two data
nets over 95% of their limit: ``net17239`` (``u_tile_0/bc_data[165]``,
81.1 ps) and ``net31428`` (``u_tile_7/bc_data[130]``, 79.0 ps), and put a
repeater halfway along each, at (95.8, 151.1) and (791.0, 153.5) um. It
then put three or four delay buffers ahead of each tile's leaf clock
buffer (28 in all). Its figures on estimates, before routing, were setup
+31.3 ps at SS (run 16: +2.4 ps, tile 0's inputs gaining from its later
clock), hold +3.1 ps at SS, +10.5 ps at TT and +5.1 ps at FF, hold in
shift mode +19.7 ps at FF, and no pin over its slew limit. The lag that
the stage reads before routing (13.5 to 34.9 ps at FF, 50.5 to 68.6 ps at
SS) leaves out the new nets' wires, which have no parasitics until they
are routed.

3 Routing the changed nets
==========================

Each attempt routes in a session of its own (``logs/repair_route_N.log``),
on eight threads, from the unrouted database that the stage writes.

Run 17a routed the 40 nets of the new cells together with the 1,044 nets
of untouched pins whose shapes crossed the edge of one of the router's
third-pass windows, the guard that the stage had carried since
make-signoff-2. The router's passes left 3,430 and 1,619 violations, and
its third pass stopped after 75 minutes with DRT-1231: no access point on
``u_merger_1.g_quadrant[2].read[4]``'s SE pin, an untouched flop in the
south band whose net had kept its wires and with no new cell within
20 um. The guard was then taken out of the stage.

Run 17b routed the 40 nets alone. The first pass, which walks the whole
die, took 34 minutes and left 1,580 violations, the second 1,531, and the
third stopped after 74 minutes on the same SE pin and on
``u_merger_1.g_quadrant[3].entry[79]``'s SI pin. The stage's retry clears
the nets around the failing cell and routes again; since the stop came on
the same pin whichever nets were routed, the retry was stopped at its
start. Both runs were stopped by hand.

The violations of the first passes lie across the die, far from the 40
nets, on a database whose wires the router had left clean (run 16, 0
violations). Between the router and this stage, the threshold and
clock-flavour swaps changed the masters of 704 and more cells with the
same footprints; whether the router reads their pins' access again and
finds the routed wires off its new points was not established.

4 Probes
========

After runs 17a and 17b the finish kept the clock-flavour swaps' database
(``TOP_REPAIR=0``), and both misses went into ``signoff/pending`` with
their attempts (d01327f).

Global route ended run 16 with ``u_tile_0/bc_data[287]`` at 86.4 ps on its
estimates, after the hold rounds that follow its last slew pass, so a last
slew pass there would meet the slew miss ahead of routing.

The tiles' lag cannot be set ahead of routing as the flow now estimates
the clock. Read on run 16's databases (scratch sessions, not part of the
flow), the tiles' latest registers, at the FF view's tree path
(232.3 ps), arrive after the top's mean at FF on the estimates:

===============  ==================  ==================  ========================
stage            top's mean at FF    tiles' clock pins   tiles' latest
                                     at FF               registers at FF
===============  ==================  ==================  ========================
tree             466.4 ps            244 to 256 ps       476.7 to 488.4 ps (1)
global route     490.0 ps            240 to 280 ps       472.8 to 512.5 ps (4)
routed (flat)    403.7 ps            about 162 ps        (mean 354.9 ps)
===============  ==================  ==================  ========================

(1): after one delay buffer on tiles 1, 2, 5 and 6, which alone arrived
before the mean. (4): tiles 0, 1, 4 and 7 read; the routed tile pin is tile 4's, from the
flat session's worst hold path (own-checks-8).

Against the routed extraction, the clock wires' estimate is 86 ps slow at
FF on the top's registers and about 118 ps slow on the tiles' clock pins,
whose hand-drawn branches are the longest clock wires. A balance on the
estimates would therefore add one delay buffer to four tiles, about 10 ps
at FF, where routing shows a gap of 48.8 ps. The lag has to be set on routed
parasitics, as the repair stage does, or the clock wires' estimate brought
to the extraction first.

A third probe ran the repair stage on the router's own database, before
the threshold and clock-flavour swaps (run 17c, scratch copy of the
stage). Its first pass reached 71 and 662 violations at 20% and 30% of the
die, against 70 and 661 in run 17b, so the swaps are not what the router
finds wrong; it was stopped there.

A fourth probe ran the router on run 16's routed database with nothing
changed and no wire taken off (run 17d, a scratch session of
``detailed_route``). Its first pass left 1,520 violations across the die,
against 1,580 in run 17b. So the violations that the repair stage's
routes met are the router's reading of its own finished database, which
it had left with none (run 16, 0 violations after eight passes) and
whose GDS the sign-off's deck found clean on the windows that it ran.
While it works them off, the router rips up untouched nets, and the third
pass then stops on a pin without access point. What the router finds
there was not established by this probe; its report (``-output_drc``,
after its second pass, still 1,520) holds 1,520 violations, every one a
metal spacing on M1 or M2 between a clock net of the tree (for example
``clknet_0_u_fine_0.request_clk``) and a neighbouring shape: VSS rails,
signal wires, clock gate pins. The tree's nets carry a non-default rule of
double spacing, which the router reads against the wires that it had left
at the pins.

5 Run 17: the route under the layers' own rules
===============================================

The repair stage's route now takes the non-default rule off every net
(530 nets) before it routes, and judges each net by the layers' own rules,
which the sign-off's deck checks (d0836c5). With the same 30 new cells and
40 nets as run 17b, the router left 60 violations after its first pass and
0 after its second, in one attempt (28 minutes, peak 25.0 GB; the stage
2,104 s). No antenna violation.

On its own extraction the stage read setup +31.3 ps at SS, +134.9 ps at
TT and +186.2 ps at FF, no pin over its slew limit at any corner, and hold
+3.0 ps at SS, -0.3 ps at TT and -12.0 ps at FF: 46 endpoints at FF, every
one an input of tile 3 (``bc_data``, ``cu_value``). Routed, the delay
buffers gave more lag than the stage's estimate, which leaves out the new
nets' wires; the tiles' clock pins came to 224.0 to 276.5 ps at FF, tile
3's the latest (its estimate: +25.4 ps).

6 Trim stage
============

``flow/zcull/trim.tcl`` (7c5c3be) reads the repair stage's database and
extraction, and sets the leaf, delay and lag buffers of each tile whose
inputs miss hold at FF one flavour faster, with every wire kept, undoing a
swap that takes setup at SS below zero. On run 17 it swapped tile 3's six
clock buffers to SLVT in one round: hold at FF went from -12.0 to
+0.05 ps, setup stayed at +31.3 ps at SS. The finish (324 s) then read
setup +31.3 ps, hold +0.05 ps and no electrical violation.

7 Sign-off
==========

The hand-off views of run 17's top were built and committed first
(02f0f56; the tile's are unchanged). A first ``--record`` run at 7c5c3be
was stopped after its timing checks, since ``electrical`` failed only on
the two pending rows of run 16's pin, under which nothing failed any more;
the rows were removed (d9a8d0d, with the flat timing row). ``signoff run
signoff/zcull.toml -j 8 --record`` (top-signoff-9, at d9a8d0d, own
``--out``, beside the own checks) ends in **SIGNOFF PASS**: 30 checks pass;
frozen, antenna, faults and record are not applicable.

======  =============  =============  ==============
corner  setup, func    hold, func     hold, shift
======  =============  =============  ==============
SS      +31.3 ps       +3.0 ps        +3.0 ps
TT      +139.4 ps      +10.4 ps       +10.4 ps
FF      +189.2 ps      +0.05 ps       +0.05 ps
======  =============  =============  ==============

Port skew 39.2 ps (limit 50), clock slew 49.6 ps at TT (limit 60), IR drop
1.052% (7.37 mV), every pin within its slew limit, DRC and LVS clean,
rebuilt 8 of 8, mutants 29 of 30 and 18 of 20, power 179.2 mW, die
156,430 um2. The figures are in ``runs/signoff.csv``. Hold at FF is met by
0.05 ps, at tile 3's inputs after the trim: the margin is thin, and the
flow's extraction gave the same figure.

The worst paths, from the finish's extracted timing (``reports/final_*``):

- setup at SS, +31.3 ps: ``fifo_level[5]`` into the enable of the SRAM
  band gate ``u_fifo.u_band_gate.u_icg_sram``, the open item of the gate
  that hangs on the north trunk's root (run 16: +31.3 ps on the same
  path, behind the trunk paths into tile 0 that the tiles' lag relieved);
- hold at FF, +0.05 ps: ``bc_data_0[147]`` into ``u_tile_3``, whose clock
  pin arrives at 264.5 ps at FF through its SLVT leaf buffer.

8 Own checks
============

Own-checks-9 ran on both routed netlists of run 17 (the tile's is run
13's), beside top-signoff-9.

=================  ========================================================
check              result
=================  ========================================================
flat timing        passes in both modes at SS and FF: setup +8.5 ps (SS),
                   +178.2 ps (FF); hold +3.0 ps (SS), +2.7 ps (FF), where
                   run 16 missed by 16.0 ps at FF; across the tiles' edges
                   hold +38.5 ps (SS), +2.7 ps (FF)
scan shift         pass: the tile's chains and the top's 16 chains
four-state         pass
shares             SLVT 15.98% tile, 5.07% top, 15.04% block (limit 28%);
                   gated flops 99.93% tile, 99.01% top, 99.75% block
utilization        tile 59.03% (50 to 65%)
drop as the        9.61 mV VDD, 11.95 mV VSS (limit 14 mV)
levels add
power ratios       full load 161.061 mW, one quadrant 48.448 mW (30.08%),
                   idle 6.892 mW (4.28%)
=================  ========================================================

The views against flat timing (handoff-compare-7, ``make
handoff-compare`` on run 17's views) fail the same 4 of 20 items as on run
16's, within 0.1 ps: the top's inputs at SS (14.8 and 15.7 ps at
``scan_in[5]``) and its register-to-output hold (24.2 ps at SS, 16.4 ps
at FF); the tile's 8 pass.

9 Views again and release runs
==============================

The top's views were written again from run 17's database at 7264475,
without the SDC's driving cells on the data inputs. ``write_timing_model``
had counted each input's driving cell into that input's scalar setup and
hold arcs, 15.3 ps at ``scan_in[5]`` at SS (a probe session in the view
writer's setting, the arcs with and without the driver), which the user
then counts again; written as the tile's are, with setup arcs at 40 ps of
input slew and hold arcs at an ideal edge, the top's input classes agree
with flat timing within 0.1 ps at SS and FF (handoff-compare-8). The
comparison reads the top's views with the top's own early derate, 0.915,
the smallest ratio of its flat early paths out to its views' tables
(0.917 at SS, 0.921 at FF, handoff-compare-7) rounded down. The
register-to-output hold class then agrees within 8.4 ps at FF and 11.9 ps
at SS (``tri_ready``, the view the more pessimistic), the one item of 20
that fails; the ratios spread over 0.917 to 0.929 at SS.

=================  =========  =================================================
run                commit     result
=================  =========  =================================================
top-release-11     0d72e64    SIGNOFF PASS, 31 passed; figures as top-signoff-9
top-release-12     94ebe10    SIGNOFF PASS, 31 passed; figures as top-signoff-9,
                              rebuilt 8 of 8 on the views of 7264475
tile-release-12    94ebe10    SIGNOFF PASS, 29 passed; figures as
                              tile-release-10
=================  =========  =================================================
