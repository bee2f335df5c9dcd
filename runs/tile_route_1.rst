.. ============================================================================
.. tile_route_1.rst
.. First clock tree, routing and finish of the tile
.. ============================================================================

=====================
Tile routing run 1
=====================

The placed tile (``place.odb``, 48,775 cells, 56.1% utilization, WNS -48.6 ps
at SS with ideal clocks) was taken through the new stages ``make cts-tile``,
``make groute-tile``, ``make route-tile`` and ``make finish-tile``. Timing
repair after the tree and at global route ran with the SS and FF corners
loaded together. The stage commands are listed below.

==============  =====================================================================
stage           command line (from ``make -n``)
==============  =====================================================================
clock tree      ``env BLOCK_DIR=build/zcull_tile FLOW_BLOCK=zcull_tile FLOW_THREADS=2
                taskset -c 0-1 openroad -no_init -exit flow/zcull_tile/clock.tcl``
global route    ``env BLOCK_DIR=build/zcull_tile FLOW_BLOCK=zcull_tile FLOW_THREADS=8
                taskset -c 0-7 openroad -no_init -exit flow/zcull_tile/global_route.tcl``
detailed route  ``env BLOCK_DIR=build/zcull_tile FLOW_BLOCK=zcull_tile FLOW_THREADS=8
                taskset -c 0-7 openroad -no_init -exit flow/zcull_tile/route.tcl``
finish          ``env BLOCK_DIR=build/zcull_tile FLOW_BLOCK=zcull_tile FLOW_THREADS=2
                taskset -c 0-1 openroad -no_init -exit flow/zcull_tile/finish.tcl``
stream          ``env QT_QPA_PLATFORM=offscreen $PYTHON_EXE flow/common/stream.py
                build/zcull_tile/final.def build/zcull_tile/final.gds zcull_tile``
==============  =====================================================================

1 Clock tree
============

The tree is built from BUFx12 (LVT) with clock wires estimated on M5. The
builder treats the root gate and the 43 register-group gates as sinks of
their own nets and balanced the gated branches against the free one with 35
delay buffers. The local reset register, the only flop on the free clock,
ends up behind a chain of eight of them. The tool's skew report after the
tree was::

    Clock clk
     459.62 source latency rst_n_local$_DFF_P_/CLK ^
    -107.43 target latency u_root_gate.u_icg/CLK ^
      30.00 clock uncertainty
    --------------
     382.19 setup skew

The root gate is clocked about 350 ps before the registers below it, while
its enable comes from the wake inputs (``bc_tri_valid``, ``bc_param_valid``,
``cu_valid``), whose 500 ps budget counts from the registers' mean arrival.
That path opened the first repair at -194.9 ps. Buffering on the enable cone
took it off the top of the list within 50 repair moves, and at global route
the same path meets at FF with 176.6 ps to spare.

The first setup repair with both corners loaded did about one move every
two seconds and had not reported a second line after ten minutes, so it was
stopped and rerun with ``-max_iterations 100``. Hold was repaired at both
corners with a 10 ps margin.

==============================  ===============  ===============
figure                          before repair    after repair
==============================  ===============  ===============
setup WNS (SS, FF worst)        -194.9 ps        -82.2 ps
setup TNS                       n/a              -16,803.8 ps
hold WNS (both corners)         -92.7 ps         +6.9 ps
hold buffers                    0                1,796
cells                           48,775           51,551
utilization                     56.1%            60.0%
==============================  ===============  ===============

The stage took 333 s.

2 Global route
==============

The functional SDC holds ``scan_en`` at 0, so repair had never seen its net,
which drives every SE pin. After the tree the electrical report showed it
as the only violator, on 4,112 pins::

    fine_word_edge[40]$_DFF_P_/SE         320.00 47486.15 -47166.15 (VIOLATED)

The global-route stage now releases the case analysis before repair, so
``repair_design`` gives the net its buffer tree (362 buffers) and hold
repair also sees the shift paths on SI, and it sets the case analysis again
before the reports. Global routing on M2 to M5 with a 0.25 adjustment
finished without an error and wrote no congestion report, which the router
does only when overflow is left. Only hold was repaired at this stage.

==============================  ===============  ===============
figure                          after the tree   after global route
==============================  ===============  ===============
setup WNS                       -82.2 ps         -180.1 ps
setup TNS                       -16,803.8 ps     -62,175.6 ps
hold WNS, SS                    n/a              +24.3 ps
hold WNS, FF                    n/a              +10.1 ps
cells                           51,551           52,035
utilization                     60.0%            60.7%
==============================  ===============  ===============

The worst path at SS runs from ``vertex_last`` to
``g_lane[0].u_lane.s1_w_low[22]`` through 28 cells and 1,017 ps of logic.
Its launch register sits under the lane's free branch, behind the same
delay buffers as the local reset register, so it is also clocked 56 ps
after the capture register. Timing was not met at global route. The run
was taken on to detailed route anyway, to have a routed database and a
sign-off result before the stop time.

3 Detailed route and finish
===========================

Detailed routing on M2 to M5 with eight threads took 2,781 s and ended
clean after the eighth pass. The tool's counts per pass were as follows.

=====  ===========
pass   violations
=====  ===========
0      14,760
1      2,692
2      2,244
5      25
7      0
=====  ===========

The router reported 164,714 um of wire (M2 43,817, M3 81,225, M4 32,047,
M5 7,529 um after pass 2) and 470,935 vias. ``check_antennas`` found 0 net
and 0 pin violations, as expected from a technology LEF without antenna
rules. The finish stage placed 41,648 fill and decap cells, wrote
``final.odb``, ``final.v`` and ``final.def`` (79 s), and the GDS was
streamed in 5 s with 524 pin shapes on datatype 251.

The finish stage's own extracted timing (WNS +27.5 ps, hold -52.5 ps) is
not valid. With two timer corners defined, ``extract_parasitics`` left the
timer without parasitics, and the same figures came out of a trial on the
unrouted database. ``finish.tcl`` now writes the SPEF and reads it back at
each corner, which has not yet been run. The figures below are from the
sign-off run, which extracts on its own.

4 Sign-off
==========

``signoff run signoff/zcull_tile.toml --only
placement,macros,grid,routing,antenna,timing,drc,lvs -j 8 --out
build/signoff_tile_layout`` read ``final.odb`` and ``final.gds``. Routing,
LVS, grid, placement, macros, antenna, parasitics, corners, clocks, sdc,
constrained and exceptions passed every item of their own. Each of them
still failed one item,
``pending/*``, because the pending list holds a row for it that now matches
nothing. The real misses were::

    fail setup/func/SS: -0.19547 ns (at least 0), vertex_last$_SDFF_PN0_/QN to
      g_lane[0].u_lane.s1_w_low[22]$_DFF_P_/D; 617 of 8181 endpoints miss, by 26.31 ns in all
    fail port_buffers: 2 ports meet logic with no buffer or pad between: bc_param_valid, bc_tri_valid

    fail rule/M5.S.1: 8 of 'Min. horizontal spacing between M5 : 24nm' at (39.96, 99.32) ...

The deck ran on 36 of the tile's 100 windows, so other windows may hold more
markers. The eight markers are 12 nm gaps beside four ``bc_data`` pins at the
north edge (x = 39.76, 39.95, 45.32 and 45.52 um), within the pins' own
height, where the router saw no violation. Their cause was not found before
the stop time. The two wake inputs feed the root gate's enable OR gate
directly, and a buffer on each (``insert_buffer``) is the fix for the next
run. The sign-off figures are given below.

==============================  ===============  ===============  ===============
figure                          SS               TT               FF
==============================  ===============  ===============  ===============
setup slack, func               -195.5 ps        +108.3 ps        +187.1 ps
hold slack, func                +23.3 ps         +13.7 ps         +4.4 ps
setup slack, shift              +5,465.8 ps      +5,608.3 ps      +5,687.1 ps
hold slack, shift               +23.3 ps         +13.7 ps         +4.4 ps
mean clock arrival              396.4 ps         287.7 ps         228.9 ps
==============================  ===============  ===============  ===============

==============================  ===============
figure                          value
==============================  ===============
setup endpoints missing, SS     617 of 8,181, -26.31 ns in all
clock skew                      49.8 ps
clock-pin slew (TT)             29.4 ps
port skew                       24.2 ps
placed cells (no fill or taps)  52,035
cell area                       5,574.3 um\ :sup:`2`
utilization                     60.7%
wire length                     164,714 um
vias                            470,935
router violations               0
DRC markers (judged)            8
DRC markers (stock rules)       11,456
==============================  ===============

5 Open items
============

- Setup at SS is not met. The logic depth of the lane's first stages
  (28 cells here, 32 at placement) is above a clock's 20 to 25 levels, so
  the fix is in the RTL, as the placement run already noted.
- The delay buffers that balance the free branch make some launch registers
  late. Building the tree with the free-clock registers left unbalanced, or
  with ``-no_insertion_delay``, was not tried.
- Setup repair was capped, and skipped at global route, to keep to the
  time. A full repair was not run.
- The FF view set read by the kit procedure holds two versions of the RVT
  SIMPLE library (211120 and 250407), which warns STA-1111 and STA-1140 on
  every stage. Which one sign-off uses was not checked.
- ``gated_flops_pct`` in the metric files reads 0 after the tree, because
  the flops' clock nets are then driven by tree buffers rather than gates.
