.. ============================================================================
.. top_place_2.rst
.. Top placement with corrected tile views
.. ============================================================================

=======================
Top placement run 2
=======================

``make report-top`` ran the top's floorplan, grid, pins, scan swap, timing
driven global placement with the scan segments stitched, repair and detailed
placement, and then grouped the placed paths by the regions that they cross
(``build/zcull/reports/place_crossings.txt``). Timing is at SS with estimated
parasitics, ideal clocks, 5% OCV, 30 ps uncertainty and the 10% derate on the
typical-only SRAM arcs. Each tile is timed by its Liberty view, written from
the tile's placed database, so the figures leave out paths inside the tiles
and are estimates.

The +9.3 ps of run 1 was wrong. The tile view from the placed database
carried a clock tree path of 1.86 ns, traced through the tile's still
unbuffered clock nets, while its arcs were measured on an ideal clock. On an
ideal clock, the top takes the tree path off every clock-to-output arc, so
each tile output arrived 1.7 ns before the clock:

::

   0.00      0.00 ^ u_tile_7/clk (zcull_tile)
   -1735.89 -1735.89 ^ u_tile_7/scan_out[1] (zcull_tile)

``flow/zcull_tile/abstract.tcl`` now sets the tree path of a view written
before the tile's clock tree to zero. With the corrected view, the tile
scan outputs were the only failing paths. In functional mode each carries
the last flop of a tile chain to the west edge with a 400 ps output budget,
and the chains of tiles 5 to 7 run 530 to 750 um. They first crossed the
tile row through a channel, where no buffer can stand (one stage of 206 ps).
The scan outputs were moved to the west edge of the north band, level with
the tiles' scan pins, and each top segment now starts at the flop nearest
its scan input, which took the scan inputs' port paths off the list.

The last two steps added a design slew limit to the SDC, because the
broadcast nets reached the tile pins with up to 700 ps of slew, which the
tile view does not see. A limit of 100 ps added 8,900 buffers (30,108 cells,
over the top's ceiling of 28,000) and slowed the scan outputs, so 200 ps was
kept. Repair also skipped the ``scan_en`` net (a constant in both modes,
8,041 pins) and the design's single tie cells, whose nets spanned the die.
The top's own placement script now builds the ``scan_en`` tree with the net
freed and gives every tied pin its own tie cell.

The steps are compared below.

==============================  ========  ========  ========  ========  ========
figure                          run 1     view      scan      100 ps    200 ps
                                          fixed     pins      limit     limit
==============================  ========  ========  ========  ========  ========
WNS (ps)                        +9.3      -218.1    -108.6    -209.9    -81.1
TNS (ps)                        0.0       -667.8    -196.6    -539.4    -168.5
failing endpoints               0         7         3         5         3
cells                           20,474    20,486    20,468    30,108    24,429
utilization incl. macros        56.7%     56.7%     56.7%     57.3%     57.0%
==============================  ========  ========  ========  ========  ========

The worst paths of the last step are listed below.

::

   slack   length_um  startpoint                endpoint      regions
   -81.1   748.9      u_tile_7/scan_out[0]      scan_out[14]  u_tile_7 > north band > port scan_out[14]
   -52.1   752.7      u_tile_7/scan_out[1]      scan_out[15]  u_tile_7 > north band > port scan_out[15]
   -35.3   642.6      u_tile_6/scan_out[0]      scan_out[12]  u_tile_6 > north band > port scan_out[12]
   5.7     537.4      u_tile_5/scan_out[0]      scan_out[10]  u_tile_5 > north band > port scan_out[10]
   12.0    394.7      upd_credit$_SDFF_PN0_/QN  upd_credit    south band > port upd_credit

Of the 570 ps that a scan output has, the tile's own clock-to-output arc
takes 200 ps and the 750 um wire about 480 ps at the kit's average wire
resistance (32 ohm/um). Every other path has at least 12 ps. The scan
outputs stay open: the tile can end each chain in a flop at its
``scan_out`` pin, the router can put these nets on M6 and M7, or each chain
can end in one top flop at the west edge, which changes the chain order of
the specification.

After this step 19 slew violations remain: the eight tile ``scan_en`` pins,
whose view gives 4.9 pF because the tile's own ``scan_en`` net is not
buffered in its placed database, their eight drivers, and three scan
outputs at up to 211 ps.

``signoff run signoff/zcull.toml --early`` gave SIGNOFF PARTIAL, with lock,
exceptions, constrained and sdc passing, on ``build/zcull/synth.v`` and on
``build/zcull/place.odb`` (which adds the tap rule, passing on all 24,429
cells). Not yet run: the clock tree, routing, hold, placed timing in the
shift mode and the sign-off IR check.
