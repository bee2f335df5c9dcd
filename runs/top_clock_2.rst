.. ============================================================================
.. top_clock_2.rst
.. Top clock tree runs 7 to 9: SRAM feeds, chains by clock net, clock gates
.. ============================================================================

===========================
Top clock tree, runs 7 to 9
===========================

Run 6 of the previous record (top-groute-6) left three causes, read from
its paths and from a count of its hold buffers by the pin that each one
drives:

- The fine SRAMs were fed from a root buffer at the clock pin over up to
  500 um of wire. The wire took 530 to 610 ps at both corners, so the
  pins, tuned at SS, were 270 ps late at FF, and every write pin missed
  hold.
- Of 10,908 hold buffers (HB4xp67) in the globally routed top, 4,132 drove
  an SI pin: the chains, stitched by place after global placement, hopped
  between leaf nets of different gated domains at nearly every flop.
- The setup miss of -287.4 ps on ``upd_data`` into the update port
  register was a bare 403 ps wire: setup repair at global route had
  removed the four placement buffers of that net, and the net was routed
  only afterwards.

1 Changes
=========

=========  =====================================================================
commit     change
=========  =====================================================================
e793772    Each SRAM on the free clock taps the ungated net nearest to it on its
           registers' way back to the root (the clock input of their first
           clock gate), with a leaf buffer and BUFx4 delay cells beside the
           pin, and is set 120 ps early at SS against those registers. The
           macros' hold time is 50 ps at every corner, so an early pin needs no
           hold buffer, and its read paths, which start with 218 ps of clock to
           output, gain the lead. After the tree the top's chain segments are
           cut and stitched again one leaf net at a time (``stitch_top_chains``
           with ``by_clock``), in the same slices and with the same heads.
           Rows are cut back 3 um from each SRAM's pin edge. Buffer removal is
           off in the tree and global-route repairs.
9a3dd97    One more setup pass at global route, by sizing and threshold swaps
           alone, on the routes after hold repair. ECO stage for the top
           (``make eco-tile``'s scripts, moved to ``flow/common``).
f8a71cc    The FIFO banks' origin is snapped to the 48 nm M4 track pitch.
eea43f6    The 198 clock gates are swapped from ICGx1 to ICGx4 before the tree.
=========  =====================================================================

2 Runs
======

The trial is a run of ``flow/zcull/clock.tcl`` and ``global_route.tcl`` at
e793772 on the placed database of top-groute-6. Runs 7 to 9 rebuilt the top
from the floorplan with the tile views written from the tile's final
database (after its ECO). All ran with four threads, global route of run 7
with eight.

======================  ==========  ==========  ==========  ==========
figure                  trial       run 7       run 8       run 9
======================  ==========  ==========  ==========  ==========
commit                  e793772     e793772,    f8a71cc     eea43f6
                                    9a3dd97
placed WNS at SS        (run 6)     +16.1 ps    +44.6 ps    +44.6 ps
tree stage time         --          542 s       1,096 s     603 s
tile neighbours at SS   674-687 ps  689-697 ps  896-914 ps  748-769 ps
setup after the tree    -29.0 ps    -7.2 ps     -95.4 ps    -2.7 ps
hold after the tree     -15.1 ps    -25.6 ps    -33.8 ps    -50.4 ps
hold buffers (HB4xp67)  3,004       3,235       4,654       3,763
  of them at SI pins    909         854         884         813
setup at global route   -71.6 ps    -1.0 ps     -70.1 ps    +0.3 ps
TNS at global route     -300.1 ps   -1.1 ps     -109.1 ps   0.0 ps
hold at global route    -105.5 ps   -50.3 ps    -43.3 ps    -34.3 ps
cells at global route   29,670      29,945      31,473      31,005
======================  ==========  ==========  ==========  ==========

Cells count standard cells without taps, as in the stage metrics; the
ceiling of 28,000 applies to the synthesized netlist (sign-off's size
check), which has 18,706. The hold buffers at SI pins fell from 3,504
(top-cts-5) to 813 to 909, and hold repair in the tree stage no longer
stops at its buffer cap. The fine SRAM pins arrive 107 to 131 ps before
their registers at SS and 60 to 70 ps before them at FF in every run.

Run 7's detailed route stopped in its first pass with DRT-0255 at the pins
of FIFO bank 3, as run 6 of the last record had at bank 5. Every FIFO pin
was reported off its track (DRT-0419): the banks stood at y = 154.170 um,
off the 48 nm M4 pitch on which the macro's pins lie. Run 8 moved them to
154.176 um, and no pin is reported off track since.

Run 8's detailed route passed its first pass without a stop (about
16,000 violations after it) and was stopped in its first repair pass,
when run 9 reached global route with setup met, to give run 9 its cores.

Run 8 also shows how much the tree depends on the clock gates: with a
placement that differs only by the FIFO move, the builder balanced every
branch to a deeper gated domain, put up to 189 delay buffers on the free
registers and brought the registers to about 900 ps. The ICGx1 cells took
60 to 130 ps a stage at SS. With ICGx4 (run 9) the registers are back at
about 750 ps.

3 Open
======

Setup after global route is limited by clock-gate enables (``u_merger_*``
root gates from the tile outputs, ``u_distributor`` and ``u_feeder`` gates
from ``rst_north_n``), which are clocked at the root of their domain, a
tree depth before their registers. Hold is limited by ``upd_data`` into the
update port register, whose registers lie on leaves of different
latencies, and by ``rst_north_n`` into the merger tag registers.

4 Run 9 to GDS
==============

Run 9 went on from its global route (``make route-top``, eight threads,
then ``make finish-top`` through the ECO stage) at commit eea43f6.

========================  ===================================================
figure                    run 9
========================  ===================================================
detailed route            5,731 s; 15,569 violations after the first pass,
                          2,467 after the first repair, 9 at the router's
                          last count (sign-off reads 10); no antenna
                          violation
setup, hold on the        -99.9 ps at SS, -79.8 ps at FF
routed parasitics
ECO                       294 cells swapped to SLVT in two rounds; setup
                          -60.2 ps, TNS -222.8 ps; hold unchanged
cells                     31,005 without fill and taps
GDS                       ``make finish-top``: fill, final views, merged
                          stream with the tile's GDS
========================  ===================================================

The violations that the router left are M5 port pins on the north and
south die edges against the M5 straps, which the grid extends to the die
boundary, and one M4 short at the west edge of ``u_tile_0``. The tile's own
straps were stopped at its core edge for the same kind of marker (M5.S.1,
tile-route-2); the top's were not. The whole sign-off of this database is
recorded in ``top_signoff_1.rst``.

The layout picture is ``top_route.png``.

5 Repeatability
===============

A clean clone of commit b4f4c8d, with an empty build folder, was started on
``make signoff`` (run make-signoff-1, section 2 of the run table). Its tile
came out with a final netlist byte for byte equal to that of
tile-signoff-3, and its top's placement database equal to run 9's. Its
top's tree did not: the database after the tree differs, with setup -2.8 ps
against -2.7 ps, and after global route +0.9 ps and 31,031 cells against
+0.3 ps and 31,005. Both ran the tree stage with four threads; the cause of
the difference is not yet found, so the top's flow does not yet repeat
exactly past placement. The clean run's detailed route of the top was then
killed by the kernel, out of memory, at 80% of its first pass, while this
machine also ran the first whole sign-off of the top and the gate-level
power bench's compile; ``make signoff`` has not yet finished once.
