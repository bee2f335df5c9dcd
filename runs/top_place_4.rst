.. ============================================================================
.. top_place_4.rst
.. Top placement with the routed tile and gated scan outputs
.. ============================================================================

=======================
Top placement run 4
=======================

Run 2 left the top at WNS -81.1 ps on the scan outputs of tiles 5 to 7
(top-place-2). Run 3 placed the same top against the views of the routed
tile of tile-route-2, written one corner a session from ``final.odb``. The
scan outputs stayed the only failing paths::

   slack   startpoint       endpoint
   -78.0   u_tile_7 (clk)   scan_out[15]
   -25.9   u_tile_6 (clk)   scan_out[14]
   -13.4   u_tile_6 (clk)   scan_out[13]
   +1.2    clk              fifo_level[6]/D

Of the 570 ps that a scan output has in ``func``, the tile's arc takes 96
ps and the 750 um hop ten BUFx10 stages and 552 ps at the kit's average
wire resistance. These outputs carry nothing in ``func``. The top now ANDs
each tile chain's output with ``scan_en`` (commit 2759f42, specification
section 9.3), so the hop is a constant under the functional case analysis
and is timed in ``shift`` only, against 4 ns. Run 4 is ``make place-top``
at that commit.

==============================  ========  ========
figure                          run 3     run 4
==============================  ========  ========
WNS at SS (ps)                  -78.0     +11.6
TNS (ps)                        -117.3    0.0
cells                           23,792    23,831
utilization incl. macros        57.2%     57.2%
SLVT share                      0.1%      0.0%
flops behind clock gates        99.32%    99.32%
==============================  ========  ========

Timing is at SS with estimated parasitics, ideal clocks, scan flops, clock
gates, 5% OCV, 30 ps uncertainty and the 10% derate on the typical-only
SRAM arcs. The tiles are timed by their views, so paths inside them are
left out here and are judged in the tile's own run (tile-route-2, placed
WNS -0.1 ps). The gated-flop share fell from 99.92% to 99.32% when the
update port register left its gate (commit 5836d94).
