.. ============================================================================
.. floorplan.rst
.. Floorplan, power grid, clock plan and port budgets
.. ============================================================================

=====================================
Johor-ZCULL floorplan and constraints
=====================================

1 Floorplan
===========

Johor-ZCULL is built as eight copies of the hardened tile ``zcull_tile`` in one
row, between a north band that takes triangles and broadcasts them and a south
band that holds the fine macros, the update distributor and the mergers. The
die is about 4.5:1, with the long edges north and south, so that the triangle
port faces the clipper and the bin port faces the binner. The tile is routed on
M1 to M5, and the top on M1 to M7 with M8 and M9 for power only.

Every size below is derived by the flow from the synthesized netlist, so it
follows the RTL. The figures in this document are from the synthesis of the
current RTL at one vertex lane and are marked where they will move.

2 Tile outline
==============

2.1 Area
--------

The tile's core is sized for 60% utilization at the end of the flow. The flow
takes the cell area of the synthesized netlist, adds the scan swap (each
DFFHQNx1 of 0.292 um\ :sup:`2` becomes an SDFHx1 of 0.365 um\ :sup:`2`), and
allows 20% for what repair, the clock tree and hold buffers add after that.
On a stand-in of 18,000 cells the growth from the scan netlist to placement,
taps included, was 13.5%, and the kit's guidance gives 8 to 24% to routing.

The derivation for the current netlist is given below.

==================================  ================
quantity                            value
==================================  ================
cells after synthesis               42,529
flops (all swapped to SDFHx1)       4,069
clock gates (ICGx1)                 43
cell area after synthesis           4,328 um\ :sup:`2`
scan swap                           +297 um\ :sup:`2`
growth allowance                    x 1.20
target utilization                  60%
core area                           9,250 um\ :sup:`2`
==================================  ================

The tile is 52% above the planned 28,000 cells, so its outline and the die are
larger than the plan's 80 um by 70 um and 720 um by 160 um.

2.2 Shape
---------

The tile's shape is chosen so that the top comes out at 4.5:1. With T tiles of
core area A in a row, a core margin m, channels of width c and bands of
height N and S, the die is W = T (w + 2 m) + (T - 1) c wide and
H = h + 2 m + N + S tall. Setting W = 4.5 H with w = A / h gives a quadratic
in h, which the floorplan script solves before it rounds h up to whole rows
(0.270 um) and w up to whole sites (0.054 um).

==================================  ================
quantity                            value
==================================  ================
tiles in the row, T                 8
channel width, c                    10 um
north band height, N                36 um
south band height, S                50 um
core margin, m                      0.54 um
tile core                           94.12 x 98.28 um
tile outline                        95.20 x 99.36 um
top die (planned)                   832 x 185 um
top aspect                          4.49:1
==================================  ================

The core margin of two rows keeps the tile's rails and cells clear of the top's
rows and channels at the tile's edge.

2.3 Taps
--------

The kit requires every cell within 30 um of a tap along both of its wells.
Taps are placed by ``tapcell`` in a checkerboard at a distance of 25 um, so a
row has a tap every 50 um and a well, which two rows share, every 25 um. Each
row also ends in a tap at both core edges.

3 Tile pins
===========

Every tile input goes to a flop at the tile's edge and every output comes from
one, so the pins are placed on the edge that faces their partner at the top.
Pins are placed by ``place_pins`` after a first global placement, within the
edge given below, on M5 for the north and south edges and on M4 for the west
edge. The pin placer avoids the M5 supply straps.

==========================================  ========  ======================
ports                                       edge      partner at the top
==========================================  ========  ======================
``clk``, ``rst_n``                          north     clock tree, reset pipe,
                                                      within 2 um of the
                                                      centre
``bc_*``                                    north     broadcast trunk
``fine_*``, ``cu_*``, ``res_*``             south     fine controller,
                                                      distributor, merger
``scan_en``, ``scan_in``, ``scan_out``      west      top scan segments
==========================================  ========  ======================

4 Top bands and channels
========================

The top's floorplan is built from the derived tile. Its bands are listed below.

==========  ==========  ====================================================
band        height      contents
==========  ==========  ====================================================
north       36 um       ``tri_`` pins and input register at the centre, FIFO
                        macros upright at the centre, feeder, broadcast trunk
tile row    99.36 um    tiles 0 to 3 (view 0) west of the centre, tiles 4 to
                        7 (view 1) east, tiles 0 and 7 flush with the die
south       50 um       each fine macro upright under its tile, update
                        distributor from the east edge, mergers and output at
                        the centre with the ``bin_`` pins
==========  ==========  ====================================================

The seven channels between tiles are 10 um wide, within the specification's
12 um. They carry routing only and lie under placement blockages, because a
row narrower than 14 um gets no taps. The fakeram_256x64 (16.72 by 42.00 um)
fits the 50 um south band upright. Macros sit flush with the die edge or at
least 14 um from a row end for the same reason.

The final broadcast stage of each view drives four tiles over up to about
190 um, and the mergers gather over the same span. These paths are covered by
the tile's port budgets (section 8) but are only timed once the top is placed.

5 Power grid
============

5.1 Tile
--------

The tile has M1 and M2 rails on every row and M5 straps, which are its supply
pins. The top joins them from M6.

==============  ==========  =========  =========  ============================
layer           use         width      pitch      note
==============  ==========  =========  =========  ============================
M1, M2          rails       0.018 um   0.270 um   follow the rows
M5              straps      0.120 um   5.400 um   VDD and VSS 0.072 um apart,
                                                  offset 1.5 um, full height
==============  ==========  =========  =========  ============================

The tile's share of the static drop is 0.5% per rail (3.5 mV at 0.70 V). A
row's rail carries its current only to the nearest strap, at most 2.7 um away,
so the rail itself drops a few microvolts. The vias between M2 and M5 and the
straps' own length between the top's M6 feeds then take most of the budget.
The drop is measured by the sign-off run once the tile is routed.

5.2 Top
-------

The top continues the M1 and M2 rails in its bands, adds M5 over its macros,
M6 and M7 straps that cross the tiles' M5 straps, and an M8 and M9 mesh. The
chip's bump array has one VDD and one VSS bump in every 50 um by 50 um cell,
given to the sign-off run as points on the M9 straps under each 16 um pad. The
top grid's share of the drop is 1.5%.

6 Clock plan
============

There is one clock, ``clk``. At the top it enters at the north centre and its
tree reaches the band registers, the macros and the eight tiles' ``clk`` pins,
which sit at the centre of each tile's north edge. Inside a tile the clock
passes a root gate, which stops the tile's tree when it holds no work, and
then 43 register-group clock gates. 4,068 of the tile's 4,069 flops are behind
a gate (99.97%). The one on the free clock is the local reset register, which
must see every edge.

Clock trees are built after placement. The tile's tree is built first, and the
top's tree balances to the tile's insertion delay as read from its timing
views. Both are still to be built.

7 Scan
======

Every flop is mapped to DFFHQNx1 and swapped in place to SDFHx1 after the
floorplan, because the flow's own scan insertion does not work on ASAP7. SE
goes to ``scan_en``. After the first global placement the flops are stitched
into the tile's two chains: the flops are split by height into one band a
chain, and each band is walked in 5.4 um strips, east and west in turn, so
that both ends of a chain lie near the west edge. SDFHx1 has only QN, so each
chain inverts at every stage. The top's sixteen chains are each a top segment
followed by one tile chain.

8 Port budgets
==============

8.1 Top
-------

Budgets count from the mean clock arrival at the registers. Every port has a
minimum delay of 0, a driver of BUFx2_ASAP7_75t_R and a load of 5 fF.

==============================================  ============  ============
ports                                           func          shift
==============================================  ============  ============
``tri_valid``, ``tri_data``, ``bin_ready``,     input 400 ps  40% of the
``rst_n``, ``scan_in``                                        period
``upd_valid``, ``upd_data``                     input 550 ps  40%
``tri_ready``, ``bin_valid``, ``bin_data``,     output 400    40%
``scan_out``                                    ps
``upd_credit``                                  output 550    40%
                                                ps
==============================================  ============  ============

``scan_en`` is held at 0 in ``func`` and at 1 in ``shift`` by case analysis.

8.2 Tile
--------

Each tile port joins a flop at the top to a flop at the tile's edge. The
broadcast and reset inputs come from the last stage of the north band's trunk
and reset pipe, the fine response from the fine controller's read register,
and the coarse writes from the distributor, each placed beside the tile it
feeds. The fine request and result outputs go to registers in the south band
under the tile. Neither side has more than a flop, a short wire and a few
buffers, so each takes half of the period.

==============================================  ============  ============
ports                                           func          shift
==============================================  ============  ============
``bc_*``, ``cu_*``, ``fine_rsp_data``,          input 500 ps  40% of the
``rst_n``, ``scan_in``                                        period
``fine_req_*``, ``res_*``, ``scan_out``         output 500    40%
                                                ps
==============================================  ============  ============

The two budgets of a boundary path add up to the period, and each carries the
full 30 ps setup uncertainty, so the joined path keeps 30 ps in hand. The
tile's timing views are written from the same SDC with ``::tile_timing_view``
set, which leaves out the port drivers, because a driving cell on ``clk``
would be counted into every arc of the view.

9 Stage checks
==============

9.1 Flow stages
---------------

Each stage stops with an error when its own check fails, and CI runs the tile
to global placement on every landing.

==================================  =========  ==================================
check                               message    stage
==================================  =========  ==================================
a warning while the SDC is read,    FLW-0001   every stage that reads the SDC
such as a name that matches nothing
an unconstrained endpoint, an       FLW-0020   global placement
unclocked register, a port without
a delay, a combinational loop
a supply pin that is not connected  FLW-0021   global placement, placement
a macro that is not fixed, not in   FLW-0027   global placement
the core, off the site grid, in a
wrong orientation or overlapping
another
==================================  =========  ==================================

``make check-flow-bad`` runs the first three on bad inputs written by
``tests/cases/flow_name_not_found.tcl`` (a port that does not exist),
``flow_unconstrained.tcl`` (no output delays) and ``flow_open_supply.tcl``
(one VDD pin left open), and passes only when each stops with its own message.
The macro check has not yet been seen to fail, because the tile has no macros.
It is to be shown on the top's floorplan.

9.2 Floorplan check
-------------------

``make check-floorplan`` reads the tile after global placement and holds it to
the floorplan and scan targets. CI runs it on every landing.

==================  ========================================================
item                passes when
==================  ========================================================
utilization         cells, taps and macros are at most 60% of the core
core_margin         no cell centre lies outside the core
blockages           no cell overlaps a placement blockage
pin_sides           every signal pin lies on its planned edge
pin_centre          ``clk`` and ``rst_n`` lie within 2 um of the north centre
macro_orient        every macro has a planned orientation
layers              no pin or supply wire lies above M5, and the flow routes
                    no higher
scan_swap           every flop is a scan flop
scan_enable         every SE is driven from ``scan_en``, through buffers only
scan_chains         each chain runs from its ``scan_in`` to its ``scan_out``,
                    every scan flop is on exactly one chain, and the chain
                    lengths differ by at most one
==================  ========================================================

The check was seen to fail on a bad input. ``make check-floorplan-bad`` moves
``bc_data[0]`` to the south edge in a copy of the placed tile
(``tests/cases/floorplan_wrong_edge.tcl``), runs the check on the copy, and
passes only when the check fails on ``pin_sides``. CI runs it too. Its output
on the current tile was::

    FAIL  pin_sides        1 on the wrong edge {bc_data[0]}, 0 without a planned edge
    check_floorplan: build/zcull_tile/checks/wrong_edge.odb, 1 failed
