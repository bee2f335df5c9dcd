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

Global placement packs the tile's cells to a target density of 0.68
(``place_density`` in ``flow/zcull_tile/setup.tcl``), above the 58 to 60%
utilization that the tile reaches routed. The placer therefore leaves about
a sixth of the core empty, where its pull is weakest: the lower west, away
from the north broadcast pins and the south result pins, as the layout
picture of the routed tile shows. The cluster is kept. The tile routes with
no violation and meets setup after the threshold swaps at this density, and
a lower target spreads the lane pipelines, whose stages are the tile's
critical paths, over longer wires. Spreading it was not tried in a run.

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
tile row    100.17 um   tiles 0 to 3 (view 0) west of the centre, tiles 4 to
                        7 (view 1) east, tiles 0 and 7 2.16 um from the die
                        edges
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

The top's static drop is at most 1.5% of 0.70 V (10.5 mV) on each rail, so
that with the tile's 0.5% the levels stay within the specification's 2%. The
grid is fed only at the chip's bumps: one VDD and one VSS bump in every
50 um by 50 um cell, each over a 16 um pad. The sign-off ir check adds the
specification's figure to each SRAM's own Liberty power, so a FIFO bank
draws 5.47 mW in the check (4.47 mW of Liberty power and the specification's
1.0 mW) and a fine macro 4.34 mW (2.84 and 1.5 mW).

The current of each region on each rail is listed below, from the powers of
top-signoff-3.

================  =====  ============  ==================  ==============
region            count  power each    current, whole      area
================  =====  ============  ==================  ==============
FIFO banks        7      5.47 mW       54.7 mA             115 x 28 um
fine macros       8      4.34 mW       49.6 mA             one under each
                                                           tile
tiles             8      11.58 mW      132.3 mA (16.5 mA   the tile row
                                       each)
band logic        \-     9.6 mW        13.7 mA             both bands
whole top         \-     175.3 mW      250.4 mA            840 x 186 um
================  =====  ============  ==================  ==============

The FIFO banks hold 22% of the current in under 3% of the die, so they set
the grid. The path from a bump to a bank's M4 supply strip, and the share of
the 10.5 mV that each stage is given, are listed below. The shares of M4 to
M6 are worked from the strap sizes and the sign-off's sheet and via
resistances; the mesh above them is judged by the whole estimate.

===============================  ===========  ===============================
stage                            budget       what carries it
===============================  ===========  ===============================
bumps to M8, M9 straps and V8    4.0 mV       two 2.0 um M9 straps of a net
                                              under each pad, M8 and M9 every
                                              6 um a net
V7 and M7                        1.0 mV       0.544 um M7 pairs every 4.08 um
V6 and M6                        1.5 mV       0.288 um M6 pairs every 8.64 um
V5 and M5 over the bank          1.5 mV       0.216 um M5 pairs every 1.08 um
V4 and the M4 supply strips      0.5 mV       each strip met every 1.08 um
                                              by its net
reserve                          2.0 mV
total                            10.5 mV
===============================  ===========  ===============================

In run 10 the drop at the banks was 36.2 mV. Its causes were the bump array,
whose VSS rows missed the north band, each bank's M4 strips meeting one or
two M5 straps of a net (about 8 mV in the strips and 7 mV in the strap), and
an M6 to M9 mesh too sparse for 55 mA (about 12 mV).

A tile draws its 16.5 mA through its M5 straps, which are its supply pins.
The top's drop at the tile pins plus the tile's own (2.3 to 2.6 mV) must stay
within 2%, so the top is held well under 11.4 mV there. The tiles' path
shares the bump and M8 stage (4.0 mV) and then has a tile grid of its own,
0.544 um M6 pairs every 4.32 um and 0.544 um M7 pairs every 5.44 um over
each tile (1.5 mV), and the V5 cuts onto the tile straps (0.5 mV). The top
routes almost nothing over the tiles (under 1% of the M6 and M7 tracks in
run 10), so this grid costs no routing.

The grid that carries this plan is listed below
(``flow/zcull/grid.tcl``, settings in ``flow/zcull/setup.tcl``). M5 to M9
carry straps in VDD and VSS pairs, and M8 and M9 carry power only. The
track share is the part of a layer's routing tracks that a strap covers or
comes within spacing of.

==========  ========  ========  ========  =========================  ===========
layer       width     pitch     offset    where                      track share
==========  ========  ========  ========  =========================  ===========
M1, M2      0.018 um  row       \-        cell rails in the bands    \-
M5          0.120 um  2.700 um  1.500 um  bands, to the core edge    21%
M5          0.216 um  1.080 um  0.400 um  over each FIFO bank        71% over
                                          (0.700 um, fine macro)     the macro
M6          0.288 um  8.640 um  2.000 um  whole die                  11%
M6          0.544 um  4.320 um  1.000 um  over each tile             33%
M7          0.544 um  4.080 um  1.000 um  whole die                  35%
M7          0.544 um  5.440 um  1.000 um  over each tile             26%
M8          2.000 um  6.000 um  2.000 um  whole die                  power only
M9          2.000 um  6.000 um  2.000 um  whole die                  power only
==========  ========  ========  ========  =========================  ===========

The grid takes no M4 track in the bands. In run 10 the top's signals used
0.7% of the south band's M5 tracks and 3.4% of the north band's, 4.1% and
12.3% of M6, under 1% of M7, and 4.3% of the M5 tracks over the FIFO banks,
so every layer keeps several times the tracks that it used. M6 keeps its
pitch in the bands, because the north band's trunk runs on it. M8 and M9 are
at the deck's widest strap (2.0 um) and its spacing for that width (1.0 um).
The vias between M6 and M7 have a cut pitch of 0.078 um, and those between
M8 and M9 of 0.114 um, because the default via arrays there break the cut
spacing of the kit's rules. The M5 straps of the bands stop at the core
edge, while the other layers reach the die edge.

Each tile and each kind of SRAM has a macro grid of its own, and the core
grid's straps stop at their 1.0 um halo. The SRAM grids join the M4 supply
strips to their M5 straps and those to the core's M6. Their offsets keep
every M5 strap at least 0.2 um from the SRAM's pin column in either
orientation, and the floorplan stops (``FLW-0055``) when any M5 supply shape
stands within 0.2 um of a pin column. In run 10 a core VDD strap covered
FIFO bank 0's pin column, and bank 0's ``raddr_in[5]`` was left open without
a router violation. The check was seen to fail on the first trial of these
offsets, which set both kinds at 0.5 um::

    [ERROR FLW-0055] VSS M5 strap at x = 363.056 um stands within 0.200 um of the pins of u_fifo.u_bank_0.u_ram

pdngen cuts back every band strap that would pass within spacing of a
tile's M5 pins on its north edge. In run 10 this left the lower VDD rail of
the first row above tile 4 (y = 150.93 um) without a via over 32 um. The
floorplan therefore cuts the first row above every tile, so the first rails
there are at y = 151.20 and 151.47 um, which every strap reaches.

The bump array is registered so that each 50 um cell, counted from the
die's origin, holds its VDD bump at (12.5, 5.5) um and its VSS bump at
(37.5, 30.5) um. The VDD rows are then at y = 5.5, 55.5, 105.5 and 155.5 um
and the VSS rows at 30.5, 80.5, 130.5 and 180.5 um, so a row of each net
crosses the FIFO banks (y = 154.2 to 182.2 um). Registered at (12.5, 12.5)
and (37.5, 37.5) um, as before, the north band had no VSS row and the banks
were fed from 25 to 38 um away. ``make bump-sources`` runs
``flow/zcull/bump_sources.tcl`` on the floorplan, which writes a feed point
on each M9 strap of a net under each pad whose centre lies inside the die,
at the pad's centre row and 6 um to either side, into the generated section
of the sign-off configuration. The current die has 495 VDD and 495 VSS
points.

``make ir-top`` (``flow/zcull/ir_estimate.tcl``) judges the grid on the
placed top, counted as the sign-off check counts: the sign-off's sheet and
via resistances, the feed points of the configuration as the nets' only
pins, each tile and SRAM at its top-signoff-3 power and the band logic at a
10% input activity. Counted so with the sign-off's own instance powers, run
10's placement read 35.6 mV VSS and 22.9 mV VDD, against 36.2 and 23.3 mV
by sign-off on the final database. The figures below are estimates, because
the SRAM views are abstract and typical only, and the logic's power is not
the testbench's.

==================================  ===========  ===========  ===========
figure                              run 10       new grid,    new grid,
                                                 run 10       grid-1
                                                 placement
==================================  ===========  ===========  ===========
worst drop, VDD                     23.3 mV      7.2 mV       8.7 mV
                                    (sign-off)                (1.24%)
worst drop, VSS                     36.2 mV      7.3 mV       8.8 mV
                                    (sign-off)                (1.25%)
top at the tile pins, VDD           16 to 18 mV  4.4 mV       4.4 mV
top at the tile pins, VSS           (own check)  5.7 mV       5.7 mV
==================================  ===========  ===========  ===========

Run grid-1 is the top placed with this grid in ``build/zcull_grid`` (commit
c0e07e8, placed WNS +4.9 ps), its worst point FIFO bank 1. With the tile's
2.34 mV and 2.59 mV, the levels add to about 6.7 mV on VDD and 8.3 mV on VSS
at the tile pins, within the 14 mV of the specification's 2%. Neither
sign-off's ir check, its drc on the 2.0 um M8 and M9 straps and the dense
M7, nor the own check of the levels has run on this grid yet.

6 Clock plan
============

6.1 Structure
-------------

There is one clock, ``clk``. At the top it enters at the north centre and its
tree reaches the band registers, the macros and the eight tiles' ``clk`` pins,
which sit at the centre of each tile's north edge. Inside a tile the clock
passes a root gate, which stops the tile's tree when it holds no work, and
then 43 register-group clock gates. 4,068 of the tile's 4,069 flops are behind
a gate (99.97%). The one on the free clock is the local reset register, which
must see every edge.

The tile's tree is built first under its root gate, and the tile's views carry
its insertion delay (about 350 ps at SS). The top's tree is built in these
steps (``flow/zcull/clock.tcl``).

- The 198 clock gates are swapped from ICGx1 to ICGx4 of the same pins,
  because the builder balances every branch to the deepest gated domain
  and an ICGx1 stage took 60 to 130 ps at SS.
- The SRAM and tile clock pins are taken off the net.
- Each gate whose sinks lie in both bands gets a twin gate in the other
  band, on the same clock, enable and test inputs, and the other band's
  sinks move to it. Two gates are split so (``u_feeder`` and ``u_fifo``
  band gates).
- Each band gets a root buffer of its own. The north root stands under the
  clock pin. The south root stands at the south end of the centre channel,
  fed by a buffer at its north end. The registers and gates of each band
  are moved to their band's root, so no clock net joins the two bands.
- The few registers on a band root itself (port, reset and state flops:
  19 north and 76 south clock pins on the roots in the run 13 trial, gates
  included) are grouped on a 30 um grid, at most 16 a group, each group
  behind a BUFx12 of its own. Left to the builder, they formed a register
  tree across the whole band, whose long leaves took wire buffers at global
  route; four port registers arrived 126 to 138 ps after the mean and the
  ports' skew was 120.8 ps (top-signoff-4). The builder takes each group's
  buffer as a sink with a tree of its own, as it takes a gate.
- The builder then builds the tree below both roots in one run, with leaf
  clusters of at most 16 registers, gate clusters of at most 4 gates, and
  30 um at most across either.
- The builder leaves a net of fewer sinks than a cluster unclustered. Each
  clock net whose register or gate sinks spread wider than 30 um is split
  into groups no wider, each behind a BUFx12 of its own.
- The band whose registers arrive earlier on average is delayed at its root
  until the two means are within one BUFx4.
- The registers on port paths are balanced about the mean arrival of all
  the top's flops at SS, since the port budgets count from that mean and
  sign-off holds the port registers within 5% of the period (50 ps) of it
  (``balance_port_registers`` in ``flow/zcull/clock_procs.tcl``). In each
  round, the early registers of each clock net get a BUFx4 ahead of them,
  and the late ones a BUFx12 of their own on the tree's net, up from their
  driver, whose arrival plus their leaf stage lies nearest the mean. In run
  13 the output registers behind ``u_output``'s gates came 39 ps early and
  the leaves that the wide-leaf split had put a level deeper 35 to 44 ps
  late, and port skew was 74.2 ps at SS (top-signoff-5). Runs 13 and 14
  balanced them about their own mean, which lay 17 ps after the mean of
  all flops at sign-off (top-signoff-6c); from run 15 the target is the
  mean of all flops. On the tree's estimates the two means differ by under
  1 ps, and run 15's step took the 600 registers from 682.7 to 813.2 ps to
  727.7 to 755.4 ps about 740.1 ps, with 43 buffers.
- At global route the port registers are read again on the routes, where
  they stand apart from the tree's estimate: in run 15, from 34.5 ps
  before the mean of all flops to 70.7 ps after it, the 413 behind
  ``u_input``'s record gate 46.7 ps after it on average and the north free
  group 60.6 ps. Each clock gate, and each free-register group buffer,
  whose port registers are late as a group by more than 15 ps takes its
  clock pin up its buffer chain one level at a time, while that brings
  their mean nearer (``lift_port_gates`` in
  ``flow/zcull/global_route.tcl``). Run 15 moved both (ahead of
  ``delaybuf_61_clk`` and ``delaybuf_57_clk``), and the port registers then
  lay within 35.8 ps of the mean on the routes (``bin_data[68]`` before
  it, ``record_data[26]`` after it).
- The tiles hang on a hand-drawn tree (a root buffer at the clock pin, a
  branch buffer for each half of the row and a leaf at each tile). The top's
  registers are delayed as a whole, and each early tile on its own, until
  each tile's registers meet the mean arrival of the top registers that it
  exchanges data with.
- Each SRAM on the free clock taps the ungated net nearest to it on its
  registers' way back to the root. Each gated SRAM gets a twin of its
  domain's gate beside it, clocked from its band's root. Each pin then has a
  leaf buffer and BUFx4 delay cells beside it, and is set 120 ps before its
  registers at SS, so that the macros' 50 ps hold needs no buffer.
- The top's chain segments are stitched again on the built tree, one leaf
  net at a time (section 10.7).

Branch clock nets, whose loads are all buffers or inverters, route on M4 to
M7 (``set_routing_layers -clock``); leaf nets, which drive register, gate
and macro clock pins, take the signal layers from M2 by the global router's
rule. Clock wires are estimated at the M5 figure, which M4 to M7 match
within 40% in resistance, where M2 and M3 have twice it. In run 18 the
global router put 180.7 um of the hand-built tile trunk on M2 in one of its
stage's routes, the same in four sessions, although the net is a branch
net. Since 8b57657 the global route stage moves each branch net's wire
guide on M2 or M3 longer than 5 um up two layers, with via stacks at its
ends, after its last route, and lists the branch nets with such wire
before and after the move (``groute_clock_layers_global.txt`` and
``groute_clock_layers.txt``). The stage's own estimates read the router's
routes, so a moved net is estimated on its lower layer within that stage
and routes on the upper one.

6.2 Repair margins
------------------

Each stage repairs with a margin read off run 10, the difference between that
stage's estimate and the routed extraction of the same database. They are
listed below.

================  ============  ====================================================
stage             margin        source (run 10, SS unless named)
================  ============  ====================================================
clock tree        setup 20 ps   setup fell 11.6 ps from the tree (-26.4 ps) to the
                                routed extraction before the swaps (-38.0 ps), and
                                the tree's estimate leaves out the hold buffers
                                added after it
clock tree        hold 25 ps    hold at routing (-30.8 ps at SS) was 11.5 ps worse
                                than at the tree (-19.3 ps), and the tree's SRAM
                                and tile balance moves by up to 12 ps after it
global route      setup 15 ps   setup fell 10.5 ps from global route (-27.5 ps) to
                                routing (-38.0 ps)
global route      hold 20 ps    hold at routing (-30.8 ps at SS) was 12.7 ps worse
                                than at global route (-18.1 ps)
global route      slew 25%      107 pins were over 200 ps once extracted, the
                                worst at 257.8 ps (29% over)
================  ============  ====================================================

Hold is repaired in two passes at both stages. With ``scan_en`` freed, a
first pass takes the shift paths (SI pins, the hops into the tiles, the
registers behind the clock gates, and ``scan_en`` itself into every SE pin
and test enable, with a hold budget of 0 ps from the mean clock arrival) at
a margin of 10 ps; with ``scan_en`` held at 0, a second pass takes the
functional paths at the margin above. Until run 12 both modes were repaired
at the full margin, and 6,266 of run 12's 7,966 hold buffers then drove an
SI pin. The 10 ps is not read off a run: a shift hop is a few micrometres
of wire between neighbouring flops, so its estimate should err less than a
long path's, and run 13's sign-off in shift mode is the check of it.

At global route both passes run twice: once after setup repair, and again
at the end of the stage, on the routes of the finished stage, while hold at
FF misses the margin by more than 5 ps (at most two rounds). In run 14 the
first pass met its margin (+18.8 ps at worst on its estimate), and the moves,
slew buffers and threshold swaps that followed it left -13.0 ps at FF at the
end of the stage, at the tiles' outputs into the mergers' gather registers;
routed, -32.7 ps (top-signoff-6c). In run 15 the end-of-stage round found
hold at +3.1 ps at FF, added 100 buffers, and left +19.9 ps.

Slew is repaired twice at global route: before the hold buffers, and again
on the routes that the hold buffers and the moved cells took. With the first
pass alone, 18 data pins were over 200 ps at SS in top-signoff-4. Each slew
pass, and the one at the tree, runs with ``scan_en`` free: the tiles'
``scan_in`` gates take it, and with it held their nets are constant to the
repair, which left one of them unbuffered over 194 um in run 13 (219.6 ps
at ``u_tile_3/scan_in[1]``, top-signoff-5).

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

At the top, ``scan_en`` reaches about 8,000 SE pins and clock gate test
enables and the eight tiles' ``scan_en`` pins. Its tree is built by location
after the port buffers at placement: the loads are halved along the longer
side until each group holds at most 24 loads within 30 um, and each group
gets a BUFx4 placed on the member nearest its centroid. The leaf buffers are
grouped the same way by 12 within 120 um under a BUFx8, those by 8 within
400 um under a BUFx12, and a BUFx12 beside the pin drives the last level.
Repair then buffers the long upper nets. Left to repair alone, the net
became buffer chains over 100 deep, and ``scan_en`` took 5.5 ns at SS to its
farthest pin before any wire was counted, which misses shift setup through
the AND gates at ``scan_out`` by 1.5 ns (run 19's netlist). In the tile,
repair's own tree of 368 buffers serves, at about 1.9 ns at SS before wires
(run 13's netlist), well inside the 6 ns that the tile's shift budget
leaves.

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

``scan_en`` is held at 0 in ``func`` by case analysis. In ``shift`` it is a
data input with the same 40% budget, timed to every SE pin and clock gate
test enable, because held at 1 it would stop the clock at every clock gate
in the timer.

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

Until run 13 the three valid inputs drove the enable of the tile's root
clock gate, which is clocked about 300 ps before the registers, and took
350 ps outside and 650 ps inside; flat timing still missed that enable by
88 ps (own-checks-4). Since run 13 the enables come from the wake inputs,
registered on the tile's free clock, and every input takes 500 ps.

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
such as a name matching nothing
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

10 Top level
============

10.1 Die and bands
------------------

The top's die is built around the tile row. Eight tiles stand in index order
on a fixed pitch, with tiles 0 and 7 set 2.16 um in from the west and east
edges, so the die width follows from the tile width alone. Tile 0's scan pins
lie on its west edge. With the tile flush with the die edge they could only
be reached over the tile, and the router left a short on M4 and one on M5
there (top-signoff-1). The south band is the
height of an upright fine macro plus a corridor of rows under the tiles, and
the north band is the height of an upright FIFO macro plus a strip of rows
above and below it. ``flow/zcull/floorplan.tcl`` reads the tile outline from
the tile's LEF, which is written from the tile database, and derives every
size below from it.

Tiles sit on a grid of 0.432 um in x and 2.16 um in y. These are the least
common multiples of the site width and the M5 pitch, and of the row height
and the M4 pitch, so every tile pin and strap lands on a track of the top.
The tile pitch is the tile width plus the 10 um channel, rounded up to that
grid. The SRAMs sit on the M4 pitch in y, because their pins are on M4.

The derivation for the current tile is given below.

===================================  =============================  ==========
quantity                             rule                           value
===================================  =============================  ==========
tile outline, w x h                  from the tile LEF              95.796 x
                                                                    100.170 um
tile pitch, p                        w + 10 um, up to 0.432 um      105.840 um
channel, c                           p - w, at most 12 um           10.044 um
edge margin, e                       5 steps of 0.432 um            2.160 um
die width, W                         7 p + w + 2 e                  840.996 um
fine macro offset                    core margin, up to 0.048 um    0.576 um
south band, S                        offset + 42.0 + 7.0, up to     49.680 um
                                     2.16 um
north band, N                        28.0 + 2 x 4.0, up to a row    36.180 um
die height, H                        S + h + N                      186.030 um
aspect                               W / H                          4.52
core                                 the die, less two rows north   840.996 x
                                     and south                      184.950 um
===================================  =============================  ==========

The core spans the die in x. It keeps two rows (0.54 um) from the north and south edges, because a
row on the die edge loses its outer rail and fails the grid check.

The south corridor leaves 7.1 um of rows between the fine macros and the
tile row. It carries the tiles' fine, coarse-write and result nets to the
controllers and mergers, and the distributor's command bus along the band.
The north strips are 4.32 um below the FIFO macros and 3.86 um above them.
The upper strip holds the input register under the ``tri_`` pins (417
flops, about 150 um\ :sup:`2`), and the lower one the feeder's reads and the
start of the broadcast trunk.

10.2 Tiles and channels
-----------------------

The tiles are placed with ``place_macro`` in R0 and fixed. The placed
positions are listed below. Every tile's south-west corner is at
y = 49.680 um.

======  ==========  ======  ==========  ======  ==========  ======  ==========
tile    x (um)      tile    x (um)      tile    x (um)      tile    x (um)
======  ==========  ======  ==========  ======  ==========  ======  ==========
0       2.160       2       213.840     4       425.520     6       637.200
1       108.000     3       319.680     5       531.360     7       743.040
======  ==========  ======  ==========  ======  ==========  ======  ==========

The seven channels are 10.044 um wide. Each lies under a hard placement
blockage over the tile row's height, and its rows are removed, so it carries
routing only and needs no taps.

10.3 Macros
-----------

Each fine macro (fakeram_256x64, 16.72 x 42.00 um) stands upright under its
tile, mirrored (MY) so that its pin edge faces east into an 18 um channel of
rows. That channel lies under the east end of the tile's south edge, where
the tile's fine, coarse-write and result pins are, and the fine controller is
placed in it. The macro's east edge is 18 um west of its tile's east edge,
so the macros of tiles 3 and 4 stand clear of the centre, where the mergers,
the output register and the ``bin_`` pins are. The channel east of the last
macro reaches the east edge and holds the update distributor's input beside
the ``upd_`` pins.

The seven FIFO banks (fakeregfile_64x64, 8.36 x 28.00 um) stand upright at
the centre of the north band, 4.32 um above the tile row. Banks 0, 2, 4 and 6
are mirrored (MY) and banks 1, 3 and 5 are in R0, so that they form three
facing pairs and a single bank, each pair sharing an 18 um column of rows
between its pin edges. The write data arrives in a column from the input
register above, and the read data leaves it for the feeder below. Each bank
is snapped up to the 0.432 um grid, so the backs of two pairs stand 0.28 um
apart, inside the halo. The banks' y is snapped up to the 48 nm M4 pitch,
on which their pins lie; off it, every pin was reached off its track and
the router stopped at nine of them. The group spans 351.2 to 484.3 um, about the die's
centre at 416.5 um.

The macro positions in the floorplan of run top-place-9 (commit eea43f6)
are listed below.

==================  ==========  ===========  ===========  ======
macro               count       x (um)       y (um)       orient
==================  ==========  ===========  ===========  ======
fine, tile t        8           105.840 t    0.576        MY
                                + 60.912
FIFO bank 0         1           352.944      154.176      MY
FIFO banks 1 to 6   6           379.728 to   154.176      R0, MY
                                459.216
==================  ==========  ===========  ===========  ======

Every macro is either flush with another macro or at least 14 um from a row
end, so no short row loses its taps.

10.4 Keep-outs, rows and taps
-----------------------------

Every tile and macro has a keep-out halo of 1.0 um, as a hard placement
blockage and as a cut in the rows. On each SRAM's pin edge the rows are cut
back 3 um before the taps go in, so that the router has room beside the
M4 pins. The first row above each tile is cut as well (section 5.2), so the
north band's rows start 1.35 um above the tile row. A row left shorter than
14 um by the cuts is removed. ``tapcell`` places taps at a distance of 25 um
and a tap at each end of every row, as in the tile.

10.5 Power grid
---------------

The top's grid, its bump array and feed points are given in section 5.2.

10.6 Pins
---------

The pins are placed by edge as listed below, on M5 on the north and south
edges and on M4 on the east and west edges. No M5 pin stands within 0.2 um of
an M5 strap's x span, so that no pin lies over a strap's end.

=============================================  =====  ==========================
ports                                          edge   span
=============================================  =====  ==========================
``clk``, ``rst_n``                             north  within 0.5 um of the centre
``tri_valid``, ``tri_data``, ``tri_ready``     north  130 um about the centre,
                                                      over the FIFO group
``bin_valid``, ``bin_data``, ``bin_ready``     south  40 um about the centre,
                                                      between the fine macros
                                                      of tiles 3 and 4
``upd_valid``, ``upd_data``, ``upd_credit``    east   the south band
``scan_en``, ``scan_in``                       west   the south band
``scan_out``                                   west   the north band
=============================================  =====  ==========================

The scan outputs are in the north band, level with the tiles' scan pins at
their north-west corners, so that a tile chain reaches its port without
crossing the tile row. Each scan output and ``bin_ready`` has a buffer 2 um
inside the core from its pin. The scan outputs come from AND gates beside
their tiles, up to 750 um away, and ``bin_ready`` fans out to three gates.
The resizer does not buffer a net that reaches a port, so without these
buffers ``scan_out[15]`` slewed 986 ps after placement (top-place-9).

10.7 Scan segments
------------------

The 7,827 top flops are swapped to SDFHx1 after the floorplan. After the
first global placement they are stitched into sixteen top segments
(``flow/zcull/scan.tcl``). Segment k starts at ``scan_in[k]`` and ends at
the data input of the AND gate with ``scan_en`` that drives
``scan_in[k mod 2]`` of tile k / 2, whose chain then runs to
``scan_out[k]``. The stitch stops (``FLW-0053``, ``FLW-0054``) when the port
does not feed that gate alone or when no such gate drives the tile pin. Each segment begins with the free flop nearest its
``scan_in`` port, so that the port path is short and the run east is a
flop-to-flop path. The remaining flops are cut into sixteen slices of equal
count from west to east and walked in 5.4 um strips from the south band to
the north band, so that each segment ends near its tile's scan pins. Fifteen
segments hold 490 flops and the last one 477.

After the clock tree the segments are cut and stitched again, in the same
slices and from the same heads, one leaf net at a time: the leaf nets of a
slice are walked in strips by their centre, and inside a net each flop is
followed by the nearest one left. A hop inside one leaf net meets hold at
FF without a buffer; stitched by place alone, 3,504 of the tree stage's
6,168 hold buffers drove an SI pin, and stitched by leaf net 813 of 3,763.

10.8 Placement results
----------------------

The placed top, after ``make report-top``, is listed below. Timing is at SS
with estimated parasitics, ideal clocks, scan flops, clock gates, 5% OCV,
30 ps uncertainty and the 10% derate on the typical-only SRAM arcs. Each tile
is timed by its view written from the tile's placed database, so every
figure here is an estimate and leaves out the paths inside the tiles.

=================================  ==========================================
figure                             value
=================================  ==========================================
WNS / TNS                          -81.1 / -168.5 ps
failing endpoints                  3 (``scan_out[14]``, ``[15]``, ``[12]``)
worst other path                   +12.0 ps (``upd_credit``)
cells (without taps)               24,429
utilization, macros and tiles in   57.0% of the core
SLVT share                         0.1%
flops behind a clock gate          99.92%
slew violations (200 ps)           19
=================================  ==========================================

The worst slack of each kind of path is listed below. A path is named by the
region of its start and of its end: a port, a tile, a macro or the band that
holds the cell.

==================================  =========  ==========  =========
start and end                       worst ps   length um   endpoints
==================================  =========  ==========  =========
tile to port                        -81.1      748.9       16
south band to port                  +12.0      394.7       114
port to south band                  +30.6      335.3       76
south band to south band            +139.7     72.3        10,950
FIFO macro to FIFO macro            +168.6     134.3       49
tile to south band                  +174.4     383.7       251
FIFO macro to north band            +195.4     70.3        379
south band to tile                  +213.6     487.1       698
north band to tile                  +336.2     417.6       2,350
port to north band                  +466.6     14.0        414
fine macro to south band            +689.9     58.9        512
==================================  =========  ==========  =========

The only failing paths are the scan outputs of tiles 6 and 7 in the
functional mode, which carry the last flop of a tile chain 640 to 750 um to
the west edge within the 400 ps output budget. Of the 570 ps left, the tile's
clock-to-output arc takes 200 ps and the wire about 480 ps at the kit's
average wire resistance. The broadcast into the tiles keeps 336 ps, and the
gather from the tiles to the mergers 174 ps.

The remaining slew violations are the eight tile ``scan_en`` pins, whose
placed view gives 4.9 pF, their drivers, and three scan outputs at up to
211 ps.

10.9 Static drop estimate
-------------------------

``make ir-top`` estimates the static drop of the placed top as the sign-off
ir check counts it. The method and the figures of the current grid are given
in section 5.2.

10.10 Routed repair
-------------------

Until run 16 the routed repair stage (``flow/zcull/repair.tcl``) ran
``repair_design`` and setup and hold repair on the routed extraction. In
make-signoff-2 the router then stopped in its third pass on a flop's SI pin
that had lost its access point (DRT-1231), on a net that the repair had not
touched, and the finish took the clock-flavour swaps' database instead.
Run 16 signed off with two open items that only new wiring mends
(top-signoff-8, own-checks-8):

- ``u_tile_0/bc_data[165]`` at 81.1 ps at SS against the 80 ps that the
  tile's views state on their data inputs. Its driver, a BUFx24 already at
  SLVT, stands 81 um from the pin, and the routed wire (22 fF) sets the
  edge. ``repair_design`` judges the net by its placement estimate, by
  which it meets its limit.
- Flat hold at FF on the input ports, -16.0 ps at worst. The tree
  (section 6.1) sets each tile's registers at its neighbours' mean
  arrival at SS. The top's clock runs through long wires, whose delay
  scales less from SS to FF than the tiles' cells do, so at FF the tiles'
  33,104 registers arrived at 354.9 ps on average against the top's 7,854
  at 403.7 ps. The flat session counts the port budgets from the mean of
  both, 364.3 ps, which lies 39.4 ps ahead of the top's own mean; 382 input
  paths meet hold at the top with 23.4 to 50 ps. Hold buffers on those
  inputs would take their setup at SS, 32.9 ps at the least.

The stage now starts from the clock-flavour swaps' database and the routed
extraction, and makes two kinds of change only:

- one repeater (BUFx12f, SLVT) on each data net whose slew at SS lies over
  its limit less 5%, halfway between the driver and the loads that are
  over; the limit of a tile input is read from the tile's SS view;
- delay buffers (BUFx4, LVT) ahead of each tile's leaf clock buffer,
  beside it, until the tile's clock pin arrives about 35 ps later at FF
  (at most four). At four fifths of the registers, that moves the flat
  mean by about 28 ps. On run 16 the tiles' inputs kept 75.2 ps of hold at
  FF and their outputs 150.7 ps of setup at SS, against about 35 and 70 ps
  taken.

New cells are legalized with every other cell locked. The nets of every
new cell lose their wires, and the router routes them again in a session
of its own; a stop on a pin without access point clears the nets around
that cell for the next attempt, at most four. Until run 16 the nets of
untouched pins whose shapes crossed the edge of one of the router's
third-pass windows lost their wires too. On run 16 that added 1,044 nets
to the 40 that the changes touch; the router's first pass left 3,430
violations across the die, and its third pass still stopped on a pin
without access point (an untouched flop's SE pin, whose net had kept its
wires), after 75 minutes (run 17a). With only the changed cells' nets
routed again (run 17b), the first pass still left 1,580 violations and the
second 1,531, and the third stopped on the same SE pin
(``u_merger_1.g_quadrant[2].read[4]``), in the south band with no new
cell within 20 um, and on an SI pin of the same merger. The stop came on
the same pin in both attempts, whichever nets were routed again, so the
retry, which clears the nets around the failing cell, was not expected to
mend it and was stopped at its start. Run again on its own finished
database with nothing changed (run 17d), the router read 1,520 violations
in its first pass, so the ECO routes meet the router's reading of the
routed database rather than their own changes. Every one of those
violations was a metal spacing on M1 or M2 between a clock net of the tree
and a neighbouring shape: the tree's non-default rule (double spacing)
read against the wires that the router had left at the pins. The stage's
route now takes that rule off, and judges every net by the layers' own
rules, which the sign-off's deck checks; so run 17 routed to its end in
one attempt (60 violations after the first pass, 0 after the second). The
delay buffers gave more lag than the estimate: tile 3's inputs missed hold
at FF by 12.0 ps, and a trim stage (``flow/zcull/trim.tcl``) sets the
clock buffers of a tile whose inputs miss hold at FF one flavour faster,
with every wire kept. Before run 17, until the stage
routes to its end, the finish takes the clock-flavour swaps' database
(``TOP_REPAIR=0``). The stage
writes its own extraction and the figures before the change, after it on
estimates, and routed (``reports/repair_*.txt``), with hold in shift mode
as well.

The tree should carry the tiles' lag itself, by balancing each tile at FF
as well as at SS; until the tree is built again, this stage holds it.

The last routed stage (``flow/zcull/ports.tcl``, ``make ports-top``) reads
the port registers against the mean clock arrival at all flops at SS once
more. The clock-flavour swaps take a register's branch whole, up to its
nearest clock gate, and undo it for hold; in run 20 they undid the swap
above ``record_valid``, whose chain of delay buffers also feeds
``u_input``'s record gate and ``u_feeder``'s band gate, so ``record_valid``,
``tri_ready`` and ``rst_pin_n`` stood 67.3 ps after the mean at SS, and
sign-off read 66.6 ps against 50 ps (top-timing-20). The stage takes the
latest port register alone while it is more than 35 ps after the mean, and
sets the buffers between its clock pin and the nearest clock gate one
flavour faster, nearest first, one at a time, until it is within 35 ps. A
swap is undone if it takes setup at SS, or hold at FF in either mode or at
SS in functional mode, below zero and below its figure before, or the
earliest port register further than 35 ps before the mean. The flavours
share one layout, so every wire stays. On run 20 it set eight buffers one
flavour faster (``record_valid``'s branch and ``tri_ready``'s leaf), undid
two on ``u_input``'s record gate for hold, and left the port registers
from 35.4 ps before the mean to 37.0 ps after it at SS (``record_data[16]``),
with setup +29.97 ps at SS and hold +1.90 ps (``logs/ports.log``,
``reports/ports_registers.txt``).

10.11 Checks
------------

The floorplan stops when the channel would be wider than 12 um or when an
instance count differs from the design's 8 tiles, 8 fine macros and 7 FIFO
banks. ``bump_sources.tcl`` stops when a bump pad has no strap of its net
under it. Both were seen to fail on a bad input: a channel target of 13 um
gave ``FLW-0042 channel of 13.230 um is over 12.0 um``, and a pad of 0.5 um
gave ``FLW-0050 no VDD strap under the bump at (62.5, 12.5)``. The shared
stage checks (constrained endpoints, supplies and legal macros) pass on the
placed top.

The tile's floorplan check (``make check-floorplan``) does not yet serve the
top. It fails ``layers`` on the M8 and M9 grid, which the top has by design,
and ``scan_chains``, because it follows a chain only through flops and not
through a tile. With a utilization bound of 60% supplied, which
the top does not have, every other item passes on the placed top, and each
of the sixteen segments (490 flops, the last 485) ends at its tile's
``scan_in`` pin.
