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
It is a hard macro ``zcull`` of 840.888 um by 186.030 um on ASAP7, with one
clock, ``clk``, at 1.0 GHz. It holds eight copies of the hardened quadrant tile
``zcull_tile`` (95.688 um by 100.170 um) in one row and fifteen SRAM macros.
Signals route on M1 to M7, M8 and M9 carry the supply mesh, and the pins sit
on M5 (north and south edges) and M4 (east and west edges).

The design is not signed off. Section 11 lists what is open, and every figure
below names the run that made it. The figures come from run 15 (the top at
ef4fd1b and 1081199, on run 13's tile), its sign-off runs top-signoff-7a,
top-release-7a and top-signoff-7c (SIGNOFF PASS), the tile's sign-off tile-signoff-7, its own checks
own-checks-7 and the views committed under ``handoff/`` at 01579b8
(``runs/top_run_15.rst``), unless a section names another run. The tile's
ports include the three wake ports (interface document, section 8).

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
  final database and its SPEF, with no driving cell on ``clk``. Its setup
  and hold arcs carry the block's own derates (section 10). Its
  clock-to-output arcs hold one table each, from the late path: read the
  view with an early cell derate on its cell in place of the 0.95 of
  standard cells, 0.90 on the tile's views, as the top does for its tiles,
  and 0.915 on the top's (section 10).
- Each view measures its setup arcs at one input slew and its hold arcs at
  an ideal edge, with no driving cell, and every data input carries that
  slew as its ``max_transition``: 80 ps on the tile's views and 40 ps on
  the top's. Keep the data inputs within it (section 10); the top's SDC
  driving cell (``BUFx2_ASAP7_75t_R``) gives at most 38.6 ps at SS on the
  top's largest data input load.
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
``scan_en``                                 west   in     held 0  \-
``scan_in[15:0]``                           west   in     400 ps  \-
``scan_out[15:0]``                          west   out    \-      400 ps
==========================================  =====  =====  ======  =======

Every input takes at most the listed delay outside the block, and every
output leaves the listed time for the path outside it, with a hold budget of
0 ps on every port. The depth updates get 550 ps because their source is a
farther neighbour. In shift mode every port gets 4,000 ps, 40% of the 10 ns
shift period, with the same hold budget of 0 ps. ``scan_en`` is held at 0 in
functional mode, and in shift mode it is a data input like the others,
timed to every SE pin and clock gate test enable of both levels. On run 20
it reaches its 41,533 pins from the port in 276.2 to 3,160.3 ps at SS and
164.5 to 1,782.9 ps at FF, with setup +498.5 ps and hold +61.2 ps at worst
(flat-20). ``clk`` and ``rst_n`` enter within 0.5 um of the north centre,
the triangle pins span 130 um about it, the bin pins 40 um about the south
centre, the update pins the south end of the east edge and the scan pins the
west edge. The records and handshakes are specified in the interface
document (Johor-ZCULL interface, sections 1 to 7).

4 Clock
=======

``clk`` enters at the north centre and drives the top's tree, which feeds the
band registers, the SRAMs and the eight tiles' ``clk`` pins. The mean clock
arrival at the top's flops (the mean that the port budgets and port skew
count from) is listed below against the insertion delay that the Liberty
view gives (``min_clock_tree_path`` and ``max_clock_tree_path``, rising
edge).

======  ================================  ===================  ===================
corner  mean arrival at the flops         view, least          view, greatest
        (top-signoff-11, run 20)          (run 20's views)     (run 20's views)
======  ================================  ===================  ===================
SS      676.4 ps                          508.4 ps             805.7 ps
TT      510.9 ps                          387.5 ps             621.0 ps
FF      416.9 ps                          318.6 ps             517.3 ps
======  ================================  ===================  ===================

The uncertainty is 30 ps for setup and 8 ps for hold, and the block's own
timing carries a 5% derate, early and late, on cells and wires, 10% on the
SRAMs, whose views are typical only, and 10% early on the tiles' views
(section 10). Port skew, the spread of the port registers about the mean
clock arrival of all the block's flops, is 35.8 ps at SS, 39.8 ps at TT
and 43.9 ps at FF (top-signoff-11). Clock-pin slew is 55.2 ps at TT
against 60 ps (top-signoff-11). The views must be read with the chip's
tree driving ``clk``, and with no driving cell of the chip's constraints on
it: the views were written without one, and OpenSTA counts such a cell
into every arc.

5 Reset
=======

``rst_n`` is synchronous and active low, and must stay low for at least eight
clocks. It is registered at its pin and pipelined to the bands and tiles, so
``tri_ready`` is low from reset clock 3 and ``bin_valid`` and ``upd_credit``
from reset clock 5, where reset clock 1 is the first clock with ``rst_n``
low at the pin. After ``rst_n`` rises the unit sweeps both views' depth
macros for 256 clocks, with ``tri_ready`` low. Then, 266 clocks after the
first clock with ``rst_n`` high, ``tri_ready`` rises and ``upd_credit`` is
high for eight clocks, one credit each. The transfers that the first reset
clocks still take are given in the interface (Johor-ZCULL interface,
section 1.2). The depth back-end must be reset together with the unit, because it
starts with no credit and both epochs restart at zero. The unit must also be
reset after a scan shift.

6 Scan
======

Scan is full scan with SDFHx1 flops, whose only output is QN, so each flop
inverts. The block has sixteen chains. Chain k runs from ``scan_in[k]``
through a segment of top flops into chain k mod 2 of tile k / 2, and out of
``scan_out[k]``. The chains are listed below (own-checks-6, on the final
netlists of run 14).

===============================  ======  =====  ======  ========
chains                           top     tile   length  inverted
===============================  ======  =====  ======  ========
``scan_in[0]`` to ``[14]``       492     2,068  2,560   no
``scan_in[15]``                  490     2,068  2,558   no
===============================  ======  =====  ======  ========

Shift runs at 100 MHz with ``scan_en`` high, which also opens every clock
gate through its test enable. ``scan_en`` is not registered, and must be held
low for functional mode. The shift SDC does not hold it by case analysis,
because a clock gate whose test enable is a constant passes no clock edge in
a timer, and the registers behind it would go untimed. It times
``scan_en`` as a data input with the shift budget of section 3. ``scan_out`` is ANDed with ``scan_en``, so it is low
in functional mode and carries no functional timing. All 16 chains shifted a
pattern through on the final netlist, 7,854 of 7,854 top flops on a chain
(own-checks-6).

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

**Bump registration assumed by the static drop (top-signoff-4 to -6).** The bump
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
down to the tile pins and 0.5% inside a tile. The tile drops 0.18%
(tile-signoff-7). The top drops 1.05% on its worse rail, 7.34 mV
(top-signoff-7c), within its 1.5%. The two levels together drop 9.61 mV on
VDD (1.37%) and 11.94 mV on VSS (1.71%), within 2% (own-checks-7).

8 Power
=======

The standard-cell power at TT from the testbench's activity on the final
netlists with their SPEF is listed below by mode (make-signoff-3, run 20).
Full load sends every triangle to all four quadrants, one quadrant sends
each to one quadrant of its view at the same rate, and idle runs the
configuration alone. Each bench run passed.

=============  ==================  =============  ========  =======  =========  =========
mode           bench run           window         tiles     top      block      of full
=============  ==================  =============  ========  =======  =========  =========
full load      ``+test=workload``  937-1,937 ns   149.1 mW  12.2 mW  161.3 mW   100%
one quadrant   ``+test=onequad``   937-1,937 ns   37.9 mW   10.8 mW  48.7 mW    30.2%
idle           ``+test=idle``      923-1,923 ns   3.5 mW    3.6 mW   7.1 mW     4.4%
=============  ==================  =============  ========  =======  =========  =========

Both ratios meet the specification, 15% for idle and 40% for one quadrant.
The busiest tile (``u_tile_3``) draws 19.65 mW at full load. The SRAMs are not
counted here. For the static drop the sign-off adds 1.5 mW for each 256x64
macro and 1.0 mW for each 64x64 macro to their own Liberty power; its
power figure for the top, SRAMs included and the tiles' cells left out
(their views hold no power), is 178.7 mW in top-release-7a (run 15), 84.6
mW in top-signoff-6 (run 14) and 178.4 mW in top-signoff-5 (run 13),
averaged over the whole bench run of 2,196 ns; why run 14's figure is half
the others has not been traced.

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
slack, and every port's slack, agree within 10 ps at SS and FF.

Two properties of the views, found by this comparison, matter to a user:

- ``write_timing_model`` measures a block's setup and hold arcs without the
  SDC's derates, and a derate read at the level above never reaches a
  check. Inside the block the data path of an input takes the late derate
  and the capturing clock the early one, so such a view is kinder than the
  layout. Since run 14 each input's setup and hold arcs are raised by the
  difference between its derated and its nominal slack, read in the
  session that writes the view (``flow/common/view_derate.tcl``): at most
  33.3 ps at SS and 18.1 ps at FF on the tile.
- Each clock-to-output arc has one table, from the late path, and early
  analysis reads it as well, 5% above the flat early path (24 to 28 ps at
  SS on the tile). The user must derate the tile's views' early delays by
  10%, in place of 5%; the top's SDC does so for its tiles, and the
  comparison's view side does so too. On the top's views the flat early
  paths out come at 0.917 to 0.929 of the views' tables at SS and 0.921 to
  0.931 at FF (handoff-compare-7): their early derate is 0.915, the
  smallest ratio rounded down, so that no output reads kinder than its
  layout.

With both, the tile's views of run 13's database agree with its layout
within 3.6 ps by class at SS and FF, and within 11.1 ps at the worst port
(setup into ``bc_nonfinite`` at SS; hold 10.1 ps, the view the more
pessimistic), against 37.2 ps before (compare-derate-13,
handoff-compare-2).

The committed views of run 20 give the figures below (handoff-compare-20,
worst port of each class, in ps, positive where the view is the more
optimistic; each level's data inputs driven at the slew that its views
state, 80 ps on the tile and 40 ps on the top).

=================================  =========  =========  =========  =========
class                              tile, SS   tile, FF   top, SS    top, FF
=================================  =========  =========  =========  =========
setup, input to register           0.1        0.0        0.0        0.0
setup, input to clock gate         \-         \-         0.0        0.0
setup, register to output          1.0        1.0        2.8        3.2
hold, input to register            0.0        0.0        0.1        0.0
hold, register to output           -9.3       -6.8       -10.5      -8.6
=================================  =========  =========  =========  =========

One item fails the 10 ps: the top's register-to-output hold at SS,
``tri_ready`` 10.5 ps with the view the more pessimistic (13.1 ps on run
19's views, 11.9 ps on run 17's). On run 17's views the top's early paths
out spread over 0.917 to 0.929 of the views' tables at SS, 9.6 ps at
these arcs of some 800 ps, so that no single early derate on the whole
view holds every output within 10 ps without making another read kinder
than its layout (0.92 would read ``bin_data[99]`` 2.2 ps kind). Three
attempts stand behind the figure: the tile's 10% on the top's views (24.2
ps, handoff-compare-7), the views written without input drivers (the
inputs' classes from 15.7 to 0.1 ps) and the top's own early derate of
0.915 (handoff-compare-8).

Until 7264475 the top's views were written with the SDC's driving cell on
every data input, and ``write_timing_model`` counted that cell into each
input's scalar setup and hold arcs (15.3 ps at ``scan_in[5]`` at SS), which
a user counts again with its own driver: run 17's views were 14.8 ps
the more pessimistic on setup and 15.7 ps the kinder on hold there
(handoff-compare-7). They are now written as the tile's are.

A third property concerns the tile's input slew. The views' setup and hold
arcs are scalars, measured at the input slew of the session that writes
them. Written at an ideal edge, as up to run 15, the 383 inputs' setup arcs
were 18.4 to 23.3 ps kinder than the tile at 60 ps of slew and 38.5 to
57.4 ps at 150 ps (view-slew-13), and flat timing missed setup by 39.8 ps
at the broadcast trunks' ends (own-checks-7), which reached the end tiles'
pins at 124 to 160 ps at SS, where the views met by 5.2 ps. Since 3ce63e5
the tile's views are written with ``set_input_transition -max 80`` on every
data input (``flow/zcull_tile/abstract.tcl``): the setup arcs are measured
at 80 ps, 23.8 to 31.4 ps above the ideal-edge arcs at SS, and the hold
arcs stay at an ideal edge, since a slower edge lowers the hold
requirement. Every data input of the tile's views carries
``max_transition : 80.0``, so that the level above is held to the slew at
which the arcs hold; the top's repair and sign-off read it (1,120 tile pins
were over it on run 15's layout). A user of the tile must keep its data
inputs within 80 ps. The comparison drives a view's data inputs at the
slew that the view states (``max_transition`` on its inputs, 80 ps at the
maximum and 0 at the minimum) on both sides; the tile's classes then agree
within 0.0 ps on its inputs and within 9.4 ps on its outputs at SS and FF
(handoff-compare-5, run 13's tile). Since 7264475 the top's views are
written the same way at 40 ps (``flow/zcull/abstract.tcl``).

The comparison was seen to fail on a bad input: the views of the other
corner (``tests/cases/handoff_view_corner.tcl``, ``make handoff-bad``) fail
the top's register-to-output setup class, which passes with the right
views.

11 Open items
=============

The items below are open at run 20, whose levels give SIGNOFF PASS in
``make signoff`` with every own check passing (make-signoff-3). Each
stands in the run record with its figure.

- No single ``make signoff`` has rebuilt both levels from an empty build
  folder, since the top's stages take about seven hours. Run 20 was built
  stage by stage in a clean clone from committed files, and make-signoff-3
  ran in that clone on those stages.
- The views against flat timing: 17 of 18 items pass on run 20's views
  (handoff-compare-20); the top's register-to-output hold at SS agrees
  within 10.5 ps (``tri_ready``, the view the more pessimistic), against
  10 ps (section 10).
