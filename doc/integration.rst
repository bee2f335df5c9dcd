.. ============================================================================
.. integration.rst
.. Notes for chip integration
.. ============================================================================

===============================
Johor-ZCULL integration notes
===============================

1 Design
========

Johor-ZCULL is the depth cull and bin unit of the GPU. It takes clip-space
triangles from the clipper on its north edge, culls those that lie behind its
two-level far-depth buffer, and sends one bin record a triangle to the binner
on its south edge. The depth back-end returns depth updates on its east edge.
It is a hard macro ``zcull`` of 840.996 um by 186.030 um on ASAP7, with one
clock, ``clk``, at 1.0 GHz. It holds eight copies of the hardened quadrant tile
``zcull_tile`` (95.796 um by 100.170 um) in one row and fifteen SRAM macros.
Signals route on M1 to M7, M8 and M9 carry the supply mesh, and the pins sit
on M5 (north and south edges) and M4 (east and west edges).

The design is not signed off. Section 11 lists what is open, and every figure
below names the run that made it. Most figures below come from run 10 (commit
d3ab6ac), its sign-offs tile-signoff-4 and top-signoff-3, its own checks
own-checks-3 and run handoff-1 (``make handoff`` on its databases). The last
layout of both levels is run 13 (tile-signoff-6, SIGNOFF PASS; top-signoff-5,
SIGNOFF FAIL; ``runs/top_run_13.rst``), whose views are the ones committed
under ``handoff/``; the tile's ports now include the three wake ports
(interface document, section 8). This document has not yet been brought to
run 13's figures.

2 Views
=======

``make handoff`` writes the views below into ``build/handoff/zcull`` and
``build/handoff/zcull_tile`` from the final stage of each level. The text
views of the release are committed under ``handoff/`` by ``make
handoff-copy``, and each level's sign-off compares them with the ones that
``make handoff`` builds again. The databases, GDS and SPEF are not committed.
``handoff/manifest.txt`` gives their sizes and SHA-256, and says which commit
built them.

==========================  =============================  ==================
view                        file                           committed
==========================  =============================  ==================
database                    ``zcull.odb``                  no, in manifest
GDS                         ``zcull.gds``                  no, in manifest
final netlist               ``zcull.v``                    yes
LVS netlist                 ``zcull_lvs.v``                yes
LEF abstract                ``zcull.lef``                  yes
Liberty, SS, TT and FF      ``zcull_SS.lib`` and so on     yes
SPEF, SS, TT and FF         ``zcull_SS.spef`` and so on    no, in manifest
SDC, func and shift         ``zcull_func.sdc``,            yes
                            ``zcull_shift.sdc``
==========================  =============================  ==================

The tile has the same set under the name ``zcull_tile``. Note the following:

- The top's GDS holds the tiles' layouts. The SRAM macros have no layout in
  the kit and are empty cells of the same name, which the chip must fill.
- The final netlist leaves out fill, decap and tap cells. The LVS netlist
  keeps them, with the ``VDD`` and ``VSS`` pins of every cell. A chip LVS
  reads ``zcull_lvs.v`` and ``zcull_tile_lvs.v`` together.
- Each Liberty view is written in a session with its corner alone, from the
  final database and its SPEF, with no driving cell on ``clk``. Its arcs hold
  no on-chip variation derate (section 10).
- The kit has one extraction rule set, so the three SPEF files of a level
  are the same extraction. A tile's SPEF is read into each copy with
  ``read_spef -path u_tile_N``.
- The SDC files are the block's own constraints as timed on the final
  layout, with every port budget counted from the clock at a named register
  (``-reference_pin``), the one nearest the mean clock arrival at SS, TT and
  FF. They hold for timing the block flat. Timed through its Liberty view,
  the block needs only the chip's constraints at its pins.

3 Ports
=======

The ports by edge are listed below with their budgets in functional mode.
The budgets count from the mean clock arrival at the block's registers
(section 4). The block's constraints drive every input from a
``BUFx2_ASAP7_75t_R`` and load every output with 5 fF.

==========================================  =====  =====  ======  =======
ports                                       edge   dir    input   output
==========================================  =====  =====  ======  =======
``clk``                                     north  in     clock   \-
``rst_n``                                   north  in     400 ps  \-
``tri_valid``, ``tri_data[415:0]``          north  in     400 ps  \-
``tri_ready``                               north  out    \-      400 ps
``bin_valid``, ``bin_data[111:0]``          south  out    \-      400 ps
``bin_ready``                               south  in     400 ps  \-
``upd_valid``, ``upd_data[47:0]``           east   in     550 ps  \-
``upd_credit``                              east   out    \-      550 ps
``scan_en``                                 west   in     held    \-
``scan_in[15:0]``                           west   in     400 ps  \-
``scan_out[15:0]``                          west   out    \-      400 ps
==========================================  =====  =====  ======  =======

Every input takes at most the listed delay outside the block, and every
output leaves the listed time for the path outside it, with a hold budget of
0 ps on every port. The depth updates get 550 ps because their source is a
farther neighbour. In shift mode every port gets 4,000 ps, 40% of the 10 ns
shift period. ``clk`` and ``rst_n`` enter within 0.5 um of the north centre,
the triangle pins span 130 um about it, the bin pins 40 um about the south
centre, the update pins the south end of the east edge and the scan pins the
west edge. The records and handshakes are specified in the interface
document (Johor-ZCULL interface, sections 1 to 7).

4 Clock
=======

``clk`` enters at the north centre and drives the top's tree, which feeds the
band registers, the SRAMs and the eight tiles' ``clk`` pins. The mean arrival
at the top's registers is listed below against the insertion delay that the
Liberty view gives (``min_clock_tree_path`` and ``max_clock_tree_path``,
rising edge).

======  ================================  ===================  ===================
corner  mean register arrival             view, least          view, greatest
        (top-signoff-3)                   (handoff-1)          (handoff-1)
======  ================================  ===================  ===================
SS      603.1 ps                          436.8 ps             707.1 ps
TT      452.7 ps                          333.2 ps             542.9 ps
FF      367.7 ps                          274.9 ps             451.8 ps
======  ================================  ===================  ===================

The uncertainty is 30 ps for setup and 8 ps for hold, and the block's own
timing carries a 5% derate, early and late, on cells and wires, and 10% on
the SRAMs, whose views are typical only. Port skew, the spread of the port
registers about the mean, is 109.4 ps at SS against a limit of 50 ps
(top-signoff-3, open). The views must be read with the chip's tree driving
``clk``, and with no driving cell of the chip's constraints on it: the views
were written without one, and OpenSTA counts such a cell into every arc.

5 Reset
=======

``rst_n`` is synchronous and active low, and must stay low for at least eight
clocks. It is registered at its pin and pipelined to the bands and tiles, so
``tri_ready`` is low from the third clock of reset and ``bin_valid`` and
``upd_credit`` from the fifth. After ``rst_n`` rises the unit sweeps both
views' depth macros for 256 clocks, with ``tri_ready`` low. Then
``tri_ready`` rises and ``upd_credit`` is high for eight clocks, one credit
each. The depth back-end must be reset together with the unit, because it
starts with no credit and both epochs restart at zero. The unit must also be
reset after a scan shift.

6 Scan
======

Scan is full scan with SDFHx1 flops, whose only output is QN, so each flop
inverts. The block has sixteen chains. Chain k runs from ``scan_in[k]``
through a segment of top flops into chain k mod 2 of tile k / 2, and out of
``scan_out[k]``. The chains are listed below (own-checks-3, on the final
netlists of run 10).

===============================  ======  =====  ======  ========
chains                           top     tile   length  inverted
===============================  ======  =====  ======  ========
``scan_in[0]`` to ``[14]``       490     2,068  2,558   no
``scan_in[15]``                  477     2,068  2,545   yes
===============================  ======  =====  ======  ========

Shift runs at 100 MHz with ``scan_en`` high, which also opens every clock
gate through its test enable. ``scan_en`` is not registered, and must be held
low for functional mode. ``scan_out`` is ANDed with ``scan_en``, so it is low
in functional mode and carries no functional timing. All 16 chains shifted a
pattern through on the final netlist (own-checks-3).

7 Supply
========

The block has one supply, ``VDD``, and one ground, ``VSS``, at 0.63 V (SS),
0.70 V (TT) and 0.77 V (FF). The LEF gives both as M9 straps across the full
height of the die, 1.6 um wide and alternating, each net on an 8 um pitch.
M8 and M9 carry the block's mesh, which feeds the tiles' M5 straps through M6
and M7. The chip feeds the block from its bump array.

.. ------------------------------------------------------------------ bump registration
.. The paragraph below states the registration that the last sign-off assumed.
.. Update it, with the sign-off run that used it, whenever the array moves.

**Bump registration assumed by the static drop (top-signoff-4).** The bump
array has one VDD and one VSS bump in every 50 um by 50 um cell, each over a
16 um pad. It must be registered to the block so that, counted from the
block's origin, each cell holds its VDD bump at (12.5 um, 5.5 um) and its VSS
bump at (37.5 um, 30.5 um). VDD rows then lie at y = 5.5, 55.5, 105.5 and
155.5 um and VSS rows at y = 30.5, 80.5, 130.5 and 180.5 um, with VDD
columns at x = 12.5 + 50k um and VSS columns at x = 37.5 + 50k um, so that a
VDD and a VSS row cross the FIFO banks of the north band. The block is fed
on the M9 straps under each pad (2.0 um wide, one of each net every 6 um).
The VSS row at 180.5 um reaches 2.5 um beyond the block's north edge and
feeds it at the points inside. A chip whose array lands elsewhere on the
block must have the drop computed again.

The static drop budget of 2% a rail is shared as 1.5% for the top's grid
down to the tile pins and 0.5% inside a tile. The tile drops 0.20%
(tile-signoff-5). The top drops 1.04% on each rail, 7.29 mV on VDD and 7.25
mV on VSS (top-signoff-4, run 12), within its 1.5%. The two levels together
drop 9.61 mV on VDD (1.37%) and 12.10 mV on VSS (1.73%), within 2%
(own-checks-4).

8 Power
=======

The standard-cell power at TT from the testbench's activity on the final
netlists with their SPEF is listed below by mode (own-checks-4, run 12).
Full load sends every triangle to all four quadrants, one
quadrant sends each to one quadrant of its view at the same rate, and idle
runs the configuration alone. Each bench run passed.

=============  ==================  =============  ========  =======  =========  =========
mode           bench run           window         tiles     top      block      of full
=============  ==================  =============  ========  =======  =========  =========
full load      ``+test=workload``  937-1,937 ns   149.1 mW  10.0 mW  159.1 mW   100%
one quadrant   ``+test=onequad``   937-1,937 ns   37.7 mW   8.7 mW   46.5 mW    29.2%
idle           ``+test=idle``      923-1,923 ns   3.4 mW    2.3 mW   5.6 mW     3.5%
=============  ==================  =============  ========  =======  =========  =========

Both ratios meet the specification, 15% for idle and 40% for one quadrant.
The busiest tile draws 19.6 mW at full load (tile 3). The SRAMs are not counted here.
For the static drop they are taken at 1.5 mW for each 256x64 macro and
1.0 mW for each 64x64 macro, and with them the sign-off power at full load is
175.3 mW (top-signoff-3).

9 Macros
========

The block's SRAM macros are listed below. Their Liberty views are typical
only, so every timing figure that passes through them is an estimate, and
the block's constraints derate them by 10%.

========================  ==================  =====  ==============================
instances                 macro               count  function
========================  ==================  =====  ==============================
``u_fine_N.u_fine_ram``   fakeram_256x64      8      fine far depth of a quadrant
``u_fifo.u_bank_N``       fakeregfile_64x64   7      triangle FIFO, 64 entries
========================  ==================  =====  ==============================

10 Timing views against the layout
==================================

``make handoff`` times each level's Liberty view against its own flat
layout, port by port, in three classes of boundary path: input to register,
input to clock gate and register to output. A class passes when its worst
slack, and every port's slack, agree within 10 ps at SS and FF. The views of
run 10 pass only the top's register-to-output class for setup (2.8 ps at SS,
2.4 ps at FF, handoff-1). The largest differences in handoff-1 are listed below, with
a positive figure where the view is the more optimistic.

=================================  =========  =========  =========  =========
class                              tile, SS   tile, FF   top, SS    top, FF
=================================  =========  =========  =========  =========
setup, input to register           100.9 ps   -53.3 ps   58.5 ps    27.9 ps
setup, input to clock gate         90.2 ps    54.8 ps    \-         19.6 ps
setup, register to output          150.1 ps   93.0 ps    2.8 ps     2.4 ps
hold, input to register            132.1 ps   90.9 ps    59.4 ps    36.2 ps
hold, register to output           -112.4 ps  -70.5 ps   24.1 ps    13.7 ps
=================================  =========  =========  =========  =========

The tile's views of run 10 were written with every net unannotated, because
extraction in the view's session leaves the timer without parasitics, so
their arcs have no wire delay. The setup path into tile 7's root gate, -81.4
ps flat against +7.1 ps through the view (own-checks-3), is this fault. In a
trial of handoff-1 the tile's views were written again from the same
database with its SPEF read, and then differ by at most 38.5 ps (setup, input
to register, at SS), 15.0 ps at the root gate and 0.8 ps from register to
output. What remains at both levels has two causes. The views hold no
derate, and the chip's derate applies to their delay arcs but not to their
setup and hold arcs, while flat timing derates the data and clock paths
behind them. And each arc has one delay table, the late one, which hold at
an output then reads as well. With the derates taken out of both sides at
SS, the trial's tile views agree within 8.6 ps in every setup class and
13.0 ps for hold at the inputs, and the top's views, whose port paths pass
through no tile, within 18.5 ps for any port. Hold at the outputs still
differs by 27.6 ps in the tile and 25.4 ps in the top.

The comparison was seen to fail on a bad input: the views of the other
corner (``tests/cases/handoff_view_corner.tcl``, ``make handoff-bad``) fail
the top's register-to-output setup class by 398.4 ps, which passes with the
right views.

11 Open items
=============

The items below are open at run 12, the last layout of the top, signed off
as top-signoff-4. Each stands in the sign-off's pending list with its figure.

- Setup -1.6 ps on one trunk endpoint into tile 0, and hold -28.4 ps at SS
  and -29.4 ps at FF at tile 3's outputs (top-signoff-4).
- Port skew 120.8 ps at SS, at four sparse ungated registers of the south
  band, and clock slew 105.8 ps at TT on seven clock pins (top-signoff-4).
- Eighteen data pins over the 200 ps slew limit at SS (top-signoff-4).
- Flat timing across both levels: setup -111.4 ps at SS into tile 0's
  free-clock reset register and -88.2 ps into tile 6's root gate, hold
  -16.5 ps at SS and -36.3 ps at FF (own-checks-4).
- The Liberty views against flat timing (section 10). The tile's views must
  be written again with their SPEF read, and every class but the top's
  register-to-output setup differs by more than 10 ps, by up to 150.1 ps in
  the tile and 59.4 ps in the top (handoff-1). The views of run 13, read
  from the SPEF, are committed: register to output now agrees within
  2.4 ps, and the input and hold classes still differ by 13 to 59 ps
  (handoff-compare-2).
