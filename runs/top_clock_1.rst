.. ============================================================================
.. top_clock_1.rst
.. First clock trees of the top and the global route that overflowed
.. ============================================================================

==========================
Top clock tree, run 1 to 5
==========================

The top's clock reaches 7,827 flops, 58 clock gates, the 22 clock pins of
the fifteen SRAMs and the eight tiles, whose views carry 350 ps of their own
tree (rising clock tree path at SS, written from the routed tile). The
tiles' registers and the top's registers that exchange data with them must
arrive together, and so must each SRAM and its registers. The trials below
were run on the placed top of run 3 (trials 1 to 4) and of run 4 (trial 5),
with ``flow/zcull/clock.tcl`` as it stood at each step.

1 Trials
========

The builder (``clock_tree_synthesis`` with sink clustering) treats every
macro and every clock gate as a sink with an insertion delay and builds one
tree for them, balanced only on average. The arrivals that each trial gave
at SS after the tree are listed below.

=====  ==========================================  =================  ==================
trial  clock plan                                  top registers      SRAM and tile pins
=====  ==========================================  =================  ==================
1      builder alone                               347 to 1,003 ps    SRAMs up to 1,003
2      SRAMs on the nearest leaf of their domain   288 to 1,255 ps    SRAMs up to 1,255
3      tiles on a hand tree, balanced on the mean  307 to 1,089 ps    tiles 765 against
                                                                      757 mean
4      each tile matched to its neighbours         430 to 1,061 ps    tiles within 12 ps
                                                                      of neighbours
5      as 4, SRAMs on branches of their own, the   about 655 to 770   tiles +0 to +25 ps,
       top delayed while the tiles are late        ps                 FIFO SRAMs +0 to
                                                                      +53 ps of neighbours
=====  ==========================================  =================  ==================

Trial 1 stopped in hold repair at the resizer's buffer cap (RSZ-0060) after
6,784 buffers. The FIFO SRAMs' pins in trial 4 were fed straight from their
clock gate (ICGx1), whose weak drive put the far banks 226 ps late; trial 5
adds a BUFx12 beside the gate for them. The clock gate of the update port
register was clocked ahead of the band and left its enable, which comes
straight from ``upd_valid``, 222 ps short; the register now runs on the free
clock (commit 5836d94).

2 Run 5
=======

``make groute-top`` at commit ad36c91 rebuilt the top from synthesis with the
gated scan outputs. Placement gave WNS +11.6 ps (top-place-4). The tree
stage took 1,141 s with four threads. Before repair, setup was -628.0 ps and
hold -354.9 ps, with 6,758 hold endpoints. Hold repair stopped at its cap of
10% (3,396 buffers, FLW-0043 and RSZ-0060). After the stage the figures were
as follows.

=========================  ===============================================
figure                     after the tree (top-cts-5)
=========================  ===============================================
setup WNS, TNS at SS       -17.3 ps, -20.9 ps (rst_north_n to the feeder's
                           band gate enable)
hold at SS                 -147.6 ps, u_fine_4 SRAM write data
hold at FF                 -271.5 ps, u_fine_5 SRAM write data
clock skew (tool report)   519 ps, a fine controller flop against a tile
                           pin, which the tool takes as a sink without its
                           view's tree path
cells                      31,974 (ceiling 28,000)
utilization incl. macros   57.8%
=========================  ===============================================

The fine SRAMs are on the free clock. Each was fed from a root buffer at
the clock pin over up to 500 um of wire and then through 5 to 16 BUFx4
delay cells placed beside it, tuned at SS. The long wire's delay does not
shrink at FF as the registers' tree does, so at FF the SRAMs are clocked
late against the flops that write them, and every write data pin misses
hold. The fix is to feed these SRAMs from the free tree's leaves beside
them, and to tune their delay at both corners.

Global route of run 5 first reported setup -483.4 ps and hold -255.0 ps.
Its hold repair found 2,771 endpoints and added 2,757 buffers, nearly all at
the fine SRAMs' write pins, which all lie on the SRAM's west edge on M4.
The incremental route that followed stopped with congestion::

   [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 22%
   [ERROR GRT-0116] Global routing finished with congestion.

That stage also freed ``scan_en`` for setup repair, which then worked on
the scan output hops, which are constant in ``func``. The global-route
script now repairs setup with ``scan_en`` held at 0 and frees it for hold
repair only, with the layer adjustment at 0.22.

3 Run 6
=======

``make groute-top`` at commit ec83938 repeated the global route on the tree
of run 5 with the new script. It finished without overflow in 2,282 s.
Before repair, setup was -129.6 ps and hold -287.1 ps. Hold repair found
2,117 endpoints and added 1,949 buffers, again mostly at the fine SRAMs'
write pins, and moved them into setup.

=========================  ===============================================
figure                     after global route (top-groute-6)
=========================  ===============================================
setup WNS, TNS at SS       -287.4 ps, -10,772.9 ps
worst setup paths          ``upd_data`` into the update port register (the
                           hold buffers on these input paths), then the
                           fine SRAMs' write data (-120 to -140 ps)
hold at FF                 -30.1 ps, ``upd_data[42]`` into the port
                           register
cells                      36,732 (ceiling 28,000)
utilization incl. macros   58.1%
=========================  ===============================================

These are figures of the tile views before the tile's ECO. Detailed
routing of this database (``make route-top`` with eight threads) was
started and then stopped in its first pass, at 20% with 395 violations, to
keep to the time.

4 Open
======

The top is not routed, and none of its sign-off checks after placement has
run. The SRAM feeds, hold repair at the SRAM pins and the cell count after
the tree are the next work.
