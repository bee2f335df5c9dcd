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

To be filled in from the detailed-route and finish logs.

4 Open items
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
