.. ============================================================================
.. runs.rst
.. Table of flow and sign-off runs
.. ============================================================================

=====================
Johor-ZCULL run table
=====================

1 Flow runs
===========

Each row is one run of the flow at the commit given. WNS and TNS are setup
slack at SS (placed: estimated parasitics, ideal clocks, scan flops, clock
gates, 5% OCV, 10% on typical-only macro arcs and 30 ps uncertainty). A dash
means the stage was not reached or the figure was not measured.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage
     - WNS ps
     - TNS ps
     - hold ps
     - overflow
     - DRC
     - cells
     - area um2
     - record
   * - lanes-1
     - tile
     - bbc00a8
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 42,529
     - 4,328
     - ``tile_lanes_trial.rst``
   * - lanes-2
     - tile
     - bbc00a8
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 80,757
     - 8,058
     - ``tile_lanes_trial.rst``
   * - tile-place-1
     - tile
     - 3f276d1
     - placement
     - -48.6
     - -1,704.5
     - -
     - -
     - -
     - 48,775
     - 5,189
     - ``tile_place_1.rst``
   * - top-place-1
     - top
     - 3f276d1
     - placement
     - +9.3
     - 0.0
     - -
     - -
     - -
     - 20,474
     - 87,001
     - ``top_place_1.rst``
   * - tile-route-1
     - tile
     - 5a4153f
     - global route
     - -180.1
     - -62,175.6
     - +10.1 (FF)
     - none reported
     - -
     - 52,035
     - -
     - ``tile_route_1.rst``
   * - top-place-2
     - top
     - 5a4153f
     - placement
     - -81.1
     - -168.5
     - -
     - -
     - -
     - 24,429
     - -
     - ``top_place_2.rst``
   * - tile-signoff-1
     - tile
     - 5a4153f
     - routed, GDS
     - -195.5
     - -26,310
     - +4.4 (FF)
     - 0
     - 8
     - 52,035
     - 5,574
     - ``tile_route_1.rst``
   * - tile-route-2
     - tile
     - 5836d94
     - routed, extracted by ``signoff``
     - -24.4
     - -115.3
     - +3.8 (FF)
     - 0
     - 0
     - 50,049
     - 5,443
     - ``tile_route_2.rst``
   * - top-place-3
     - top
     - 5836d94
     - placement, routed tile views
     - -78.0
     - -117.3
     - -
     - -
     - -
     - 23,792
     - 88,459
     - ``top_place_4.rst``
   * - top-place-4
     - top
     - 2759f42
     - placement
     - +11.6
     - 0.0
     - -
     - -
     - -
     - 23,831
     - 88,449
     - ``top_place_4.rst``
   * - top-cts-5
     - top
     - ad36c91
     - clock tree
     - -17.3
     - -20.9
     - -271.5 (FF)
     - -
     - -
     - 31,974
     - 89,443
     - ``top_clock_1.rst``
   * - top-groute-5
     - top
     - ad36c91
     - global route, stopped (GRT-0116)
     - -483.4
     - -
     - -255.0
     - congestion after hold repair
     - -
     - -
     - -
     - ``top_clock_1.rst``
   * - top-groute-6
     - top
     - ec83938
     - global route
     - -287.4
     - -10,772.9
     - -30.1 (FF)
     - 0
     - -
     - 36,732
     - 89,930
     - ``top_clock_1.rst``
   * - tile-eco-3
     - tile
     - 88cf915
     - ECO, routed, extracted by ``signoff``
     - +6.7
     - 0.0
     - +3.8 (FF)
     - 0
     - 0
     - 50,049
     - 5,443
     - ``tile_route_2.rst``
   * - top-cts-7
     - top
     - e793772
     - clock tree
     - -7.2
     - -8.3
     - -25.6 (FF)
     - -
     - -
     - 29,185
     - -
     - ``top_clock_2.rst``
   * - top-groute-7
     - top
     - 9a3dd97
     - global route
     - -1.0
     - -1.1
     - -50.3 (FF)
     - 0
     - -
     - 29,945
     - -
     - ``top_clock_2.rst``
   * - top-route-7
     - top
     - 9a3dd97
     - detailed route, stopped
     - -
     - -
     - -
     - -
     - DRT-0255 at FIFO bank 3 pins
     - -
     - -
     - ``top_clock_2.rst``
   * - top-cts-8
     - top
     - f8a71cc
     - clock tree
     - -95.4
     - -1,811.4
     - -33.8 (FF)
     - -
     - -
     - 30,937
     - -
     - ``top_clock_2.rst``
   * - top-groute-8
     - top
     - f8a71cc
     - global route
     - -70.1
     - -109.1
     - -43.3 (FF)
     - 0
     - -
     - 31,473
     - -
     - ``top_clock_2.rst``
   * - top-cts-9
     - top
     - eea43f6
     - clock tree
     - -2.7
     - -2.7
     - -50.4 (FF)
     - -
     - -
     - 29,859
     - -
     - ``top_clock_2.rst``
   * - top-groute-9
     - top
     - eea43f6
     - global route
     - +0.3
     - 0.0
     - -34.3 (FF)
     - 0
     - -
     - 31,005
     - -
     - ``top_clock_2.rst``
   * - top-route-9
     - top
     - eea43f6
     - detailed route, ECO, GDS; extracted by ``signoff``
     - -60.2
     - -222.8
     - -79.8 (SS)
     - 0
     - 10 router, 9 DRC
     - 31,005
     - -
     - ``top_clock_2.rst``, ``top_signoff_1.rst``
   * - top-place-10
     - top
     - 5f6c05b
     - placement (make-signoff-2)
     - +18.5
     - 0
     - -
     - -
     - -
     - 23,938
     - -
     - ``make_signoff_2.rst``
   * - top-cts-10
     - top
     - 5f6c05b
     - clock tree
     - -26.4
     - -33.1
     - -19.3
     - -
     - -
     - 29,509
     - -
     - ``make_signoff_2.rst``
   * - top-groute-10
     - top
     - 5f6c05b
     - global route
     - -27.5
     - -45.7
     - -18.1 (FF)
     - 0
     - -
     - 30,163
     - -
     - ``make_signoff_2.rst``
   * - top-route-10
     - top
     - d3ab6ac
     - detailed route, 94 SLVT swaps, GDS; extracted by ``signoff``
     - +7.1
     - 0
     - -30.8 (SS)
     - 0
     - 0 router; DRC clean; 1 open net
     - 30,163
     - -
     - ``make_signoff_2.rst``
   * - top-groute-11
     - top
     - 14c915e
     - global route
     - +0.8
     - 0
     - -26.5
     - 0
     - -
     - 30,234
     - -
     - ``make_signoff_2.rst``
   * - top-place-12
     - top
     - c0e07e8
     - placement, grid of floorplan section 5.2
     - +4.9
     - 0
     - -
     - -
     - -
     - 24,157
     - -
     - ``top_run_12.rst``
   * - top-cts-12
     - top
     - e532ead
     - clock tree by band
     - -60.7
     - -129.7
     - -98.1 (FF)
     - -
     - -
     - 29,781
     - -
     - ``top_run_12.rst``
   * - top-groute-12
     - top
     - fc2f819
     - global route
     - +15.1
     - 0
     - -19.1 (FF)
     - 0
     - -
     - 34,926
     - -
     - ``top_run_12.rst``
   * - top-route-12
     - top
     - cf814c1 (route from fc2f819)
     - detailed route, 266 SLVT swaps, GDS; extracted by ``signoff``
     - -1.6
     - -1.6
     - -29.4 (FF)
     - 0
     - 0 router; DRC clean; no open net
     - -
     - 156,450 (die)
     - ``top_run_12.rst``

The top's area counts the tiles and macros as placed instances. Its timing
uses the tile's placed Liberty view (typical view derated 10%), so it leaves
out paths inside the tiles.

2 Sign-off runs
===============

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - checks
     - verdict
     - figures
     - record
   * - bench-1
     - 8143815
     - lock, design, bench
     - FAIL
     - workload 246 triangles per kcycle, latency 34
     - ``bench_1.rst``
   * - mutants-1
     - 75e02b3
     - lock, design, bench, mutants
     - FAIL
     - bench 10 of 10, workload 333, latency 34, mutants 19 of 30 and 15 of
       20
     - ``mutants_1.rst``
   * - mutants-2
     - 4739349
     - lock, design, bench, mutants
     - PASS for these checks (a stale pending row then failed and was removed)
     - bench 12 of 12, workload 333, latency 34, mutants 29 of 30 and 17 of
       20
     - ``mutants_2.rst``
   * - coverage-1
     - 5836d94
     - lock, design, bench, coverage
     - PASS for these checks
     - lines 100%, branches 99.7% (top); tile 100% and 100%
     - ``doc/verification.rst`` section 12
   * - tile-signoff-2
     - 5836d94
     - every check of the tile
     - FAIL (eleven stale pending rows, removed after it); open slack, mutants, record
     - setup -24.4 ps on 12 endpoints, hold +3.8 ps, IR 0.20%, DRC and LVS clean, mutants 23 of 30
     - ``tile_route_2.rst``
   * - mutants-3
     - e41f17f
     - mutants, tile and top
     - PASS for these checks
     - tile 27 of 30 and 16 of 20, top 29 of 30 and 17 of 20
     - ``doc/verification.rst`` section 14
   * - ci-e41f17f
     - e41f17f
     - ``bash .ci/run`` on a clean clone (9 steps)
     - 9 passed
     - workload 333, latency 34, mutants 29 of 30 and 17 of 20, lines 100%, branches 99.7%
     - this table
   * - own-checks-1
     - 14e77e8, 3a09d79
     - the project's own checks
     - see the record
     - SLVT 11.92%, gated 99.85%, tile utilization 58.4%, idle 2.85%, one quadrant 29.64%, IR by level 1.90%
     - ``own_checks_1.rst``
   * - tile-signoff-3
     - 88cf915
     - every check of the tile, with ``--record``
     - PASS
     - setup +6.7 ps, hold +3.8 ps, IR 0.20%, DRC and LVS clean, coverage 100% and 100%, mutants 27 of 30 and 16 of 20
     - ``tile_route_2.rst``, ``signoff.csv``
   * - top-signoff-1
     - eea43f6 (flow), d4821b1 (configuration)
     - every check of the top, with ``--record``
     - FAIL (stale pending rows and the misses listed); rewritten pending list
     - setup -60.2 ps, hold -79.8 ps, IR 4.81%, 9 DRC, 2 LVS shorts, gatesim 24 of 24, mutants 29 of 30 and 17 of 20, levels PASS
     - ``top_signoff_1.rst``, ``signoff.csv``
   * - own-checks-2
     - d4821b1
     - the project's own checks on the routed top
     - see the record
     - scan shift 16 of 16 chains, idle 3.62%, one quadrant 29.21%, SLVT 12.03%, flat setup -147.3 ps
     - ``own_checks_2.rst``
   * - top-signoff-2
     - eea43f6 (flow), 2472568 (configuration and pending list)
     - every check of the top
     - OPEN: 21 passed, open equiv, rtl, routing, ir, drc, lvs, slack, clocks, electrical (all in the pending list)
     - as top-signoff-1; record 19 of 19 figures within 2%
     - ``top_signoff_1.rst``
   * - make-signoff-1
     - b4f4c8d, fast-forwarded to d4821b1 during the run
     - ``make signoff`` on a clean clone with an empty build folder
     - not finished: the top's detailed route was killed by the kernel (out of memory) at 80% of its first pass, while the other sign-off and bench jobs of the machine ran
     - tile final netlist equal to tile-signoff-3's; top placement equal to run 9's; top tree -2.8 ps against -2.7 ps
     - ``top_clock_2.rst`` section 5
   * - ci-2472568
     - 2472568
     - ``bash .ci/run`` on a clean clone (9 steps)
     - 9 passed
     - as ci-e41f17f
     - this table

   * - tile-signoff-4
     - 4f7c7fa (tile stages), d3ab6ac (run)
     - every check of the tile, in make-signoff-2 (both passes)
     - PASS: 27 passed
     - setup +6.7 ps, hold +3.8 ps, 11.58 mW, as tile-signoff-3
     - ``make_signoff_2.rst``
   * - top-signoff-3
     - d3ab6ac
     - every check of the top, in make-signoff-2
     - FAIL: 19 passed; failed drc (a stale pending row), parasitics (one open net), record; open equiv, rtl, routing, ir, lvs, slack, clocks, electrical
     - setup +7.1 ps, hold -30.8 ps, IR 5.17%, DRC clean, 1 open net, mutants 29 of 30 and 17 of 20
     - ``make_signoff_2.rst``
   * - own-checks-3
     - d3ab6ac; flat timing in shift again at 52dcbb9
     - the project's own checks on the routed top, in make-signoff-2
     - see the record
     - scan shift 16 of 16 chains, flat setup -81.4 ps, SLVT 11.99%
     - ``make_signoff_2.rst``
   * - make-signoff-2
     - 4f7c7fa (tile stages), 5f6c05b (top to the swaps), d3ab6ac (finish on)
     - ``make signoff`` on a clean clone with an empty build folder
     - finished in two passes: the first stopped at the top's repair stage (DRT-1231) and ran the sign-off on missing files; the second, with the repair stage switched off, ran the finish, both sign-offs and the own checks
     - tile byte for byte as tile-signoff-3; top route 5,219 s with 0 violations
     - ``make_signoff_2.rst``
   * - ci-5ef6940
     - 5ef6940
     - ``bash .ci/run`` on a clean clone (9 steps)
     - 9 passed
     - mutants 29 of 30 and 17 of 20, coverage 100% lines
     - this table
   * - tile-signoff-5
     - 0ca4579
     - every check of the tile, with the lock's die area goal
     - PASS: 28 passed
     - setup +6.7 ps, hold +3.8 ps, IR 0.20%, die 9,595.9 um2 (goal 9,700), clock slew 36.4 ps
     - ``top_run_12.rst``
   * - top-signoff-4
     - cf814c1 (run 12)
     - every check of the top, with ``--record``
     - FAIL: 20 passed; seven failed on stale pending rows only (removed); open slack, clocks, electrical
     - setup -1.6 ps, hold -29.4 ps, IR 1.04%, DRC clean, no open net, port skew 120.8 ps, clock slew 105.8 ps on 7 pins, mutants 29 of 30 and 17 of 20
     - ``top_run_12.rst``, ``signoff.csv``
   * - own-checks-4
     - cf814c1 (run 12)
     - the project's own checks on the routed top
     - see the record
     - scan shift 16 of 16, four-state, flat setup -111.4 ps, shift hold -0.7 ps at FF, SLVT 11.91%, gated 99.85%
     - ``top_run_12.rst``
   * - top-signoff-4b
     - 926a481 (pending list), run 12
     - equiv, rtl, routing, ir, lvs, parasitics, record, slack, clocks, electrical, levels, goals (``--only``)
     - partial: 8 passed; open slack, clocks, electrical; goals not judged (no bench or area figure in a partial run)
     - as top-signoff-4
     - ``top_run_12.rst``
   * - ci-0e93270
     - 0e93270
     - ``bash .ci/run`` on a clean clone with an empty home (9 steps)
     - 9 passed
     - mutants, coverage, tile to global placement, both early sign-offs
     - this table
   * - tile-signoff-6
     - 8cccd08 (run 13 tile)
     - every check of the tile with the wake ports, SPEF views and the hold ECO, ``--record``
     - PASS: 27 passed
     - setup +8.5 ps, hold +5.1 ps, die 9,585.1 um2 (goal 9,700), 42,909 cells at synthesis, 11.76 mW
     - ``top_run_13.rst``, ``signoff.csv``
   * - ci-ccd09bc
     - ccd09bc
     - ``bash .ci/run`` on a clean clone with an empty home (9 steps), with the wake ports' RTL
     - 9 passed
     - mutants, coverage, tile to global placement, both early sign-offs, the view parasitics check on its bad input
     - this table
   * - top-signoff-5
     - 6b9a0c2 (run 13)
     - every check of the top, with ``--record``
     - FAIL: 26 passed; failed clocks (a stale clock-slew row, port skew) and electrical (``tri_valid`` port buffer, two slew pins); open slack
     - setup -7.7 ps, hold -16.0 ps (FF), IR 1.05%, DRC and LVS clean, port skew 74.2 ps, die 156,430 um2, mutants 29 of 30 and 18 of 20
     - ``top_run_13.rst``, ``signoff.csv``
   * - own-checks-5
     - 6b9a0c2 (run 13)
     - the project's own checks on both routed levels
     - scan shift, four-state, shares, utilization pass; flat timing fails
     - flat setup -65.9 ps, hold -42.3 ps at FF, SLVT 14.87%, gated 99.77%, tile 59.03%, channels 10.152 um
     - ``top_run_13.rst``
   * - rebuilt-13
     - d079046 (views of run 13)
     - ``--only rebuilt`` on both levels after ``make handoff-views``
     - 8 of 8 on each level
     - committed LEF, Liberty, netlists and SDC equal the rebuilt ones
     - ``handoff/``
   * - handoff-compare-2
     - d079046 (views of run 13)
     - ``make handoff-compare``: views against flat timing by path class, SS and FF, both levels
     - fails: register to output within 2.4 ps; input and hold classes 13 to 59 ps apart (limit 10 ps)
     - tile setup input to register 37.2 ps at SS; top hold input to register 59.4 ps at SS
     - ``top_run_13.rst``
   * - top-signoff-5b
     - 6f90373 (pending list), run 13
     - slack, clocks, electrical, rebuilt (``--only``) with the rewritten pending list
     - partial: rebuilt passes; slack, clocks, electrical open (every miss under its own row)
     - as top-signoff-5
     - ``top_run_13.rst``
   * - own-checks-5c
     - ed76020 (run 13 databases)
     - ``make power-ratios ir-levels`` on both routed levels of run 13
     - both pass
     - full load 160.231 mW, one quadrant 47.590 mW (29.70%), idle 6.380 mW (3.98%); drop as the levels add 9.60 mV VDD (1.37%), 11.94 mV VSS (1.71%), worst at ``u_tile_3`` (VDD) and ``u_tile_4`` (VSS)
     - this table
   * - compare-derate-13
     - bee6e08 (run 13 tile, views written again)
     - ``flow/handoff/compare.tcl`` on the tile at SS and FF with the views from ``flow/common/view_derate.tcl`` and the 10% early derate on the view side
     - fails on 2 of 8 items: setup input to register at SS, worst port 11.1 ps (``bc_nonfinite``), hold input to register at SS 10.1 ps (view the more pessimistic); the rest within 9.4 ps
     - with the derates off both sides the old views differed by 3.4 and 1.8 ps by class, 10.6 and 10.7 ps at worst ports; register to output hold 25.1 ps (one table from the late path)
     - this table
   * - clean-tile-14
     - 0bfe1a1
     - ``make finish-tile`` from a clean clone into an empty build folder (route on seven cores, eight threads)
     - the tile of run 13 again: ``route.odb``, ``eco.odb``, ``final.odb`` and ``final.v`` equal by SHA-256; ``final.spef`` equal but for its date line; ``final.gds`` equal in cells and shapes (KLayout's layout comparison), its bytes differing only in the structures' dates
     - the tile's stamps of run 13 name the first version of the ECO's hold pass; the current one gives the same single swap
     - this table
   * - run 14 (top)
     - e10f3bd
     - ``make abstract-tile`` (views with derated arcs) and ``make finish-top`` on run 13's tile
     - routed, 0 violations after 17 router passes (2 h 3 min, peak 25.1 GB)
     - flow figures: setup +4.3 ps after 210 SLVT swaps, hold -32.8 ps at FF (tile outputs into the mergers); port registers 726.4 to 755.4 ps estimated at the tree
     - ``top_run_14.rst``, ``top_route_14.png``
   * - tile-signoff-7
     - d9623a3 (run 13 tile, views of run 14)
     - every check of the tile, ``--record``
     - PASS: 28 passed, rebuilt 8 of 8
     - setup +8.5 ps, hold +5.1 ps, die 9,585.1 um2, IR 0.18%, 11.76 mW
     - ``top_run_14.rst``, ``signoff.csv``
   * - top-signoff-6
     - d9623a3 (run 14)
     - every check of the top, ``--record``, with run 13's pending list
     - FAIL: 26 passed; failed slack (hold), clocks (port skew 52.9 ps, a stale row), electrical (stale rows only), levels (the tile's report emptied by its own run beside it)
     - setup +4.3 ps, hold -32.7 ps (FF), IR 1.04%, DRC and LVS clean, die 156,430 um2, mutants 29 of 30 and 18 of 20
     - ``top_run_14.rst``, ``signoff.csv``
   * - own-checks-6
     - d9623a3 (run 14)
     - the project's own checks on both routed levels (``make flat-timing scan-shift-top scan-shift-tile four-state shares utilization power-ratios ir-levels``)
     - all pass but flat timing
     - flat setup -34.3 ps (SS), hold -28.7 ps (SS) and -33.4 ps (FF) in both modes; full load 160.548 mW, one quadrant 29.87%, idle 4.21%; drop as the levels add 9.61 mV VDD, 11.94 mV VSS; SLVT 14.85%, gated 99.75%, tile 59.03%, channels 10.152 um; 16 chains of 2,560 and 2,558 flops shift
     - ``top_run_14.rst``
   * - handoff-compare-3
     - d9623a3 (views of run 14)
     - ``make handoff-compare``: views against flat timing by path class, SS and FF, both levels
     - fails 6 of 20 items: tile inputs at SS (11.1 and 10.1 ps), top inputs at SS (15.6 and 14.2 ps), top register to output hold (27.4 ps SS, 19.1 ps FF, the view the more pessimistic)
     - every other class within 9.4 ps; 13 to 59 ps in handoff-compare-2
     - ``doc/integration.rst``, section 10
   * - top-signoff-6c
     - 4b95c17 (pending list), run 14
     - every check of the top again, ``--record``, with the rewritten pending list, the tile's report complete
     - OPEN: 28 passed; open slack (hold at the tiles' outputs into the mergers) and clocks (port skew 52.9 ps at SS), each under its own row
     - as top-signoff-6; levels passes
     - ``top_run_14.rst``, ``signoff.csv``
   * - tile-release-7
     - 409a046 (run 13 tile, views of run 14)
     - ``signoff run signoff/zcull_tile.toml --release`` (own ``--out``)
     - PASS: 29 passed
     - as tile-signoff-7
     - this table
   * - ci-409a046
     - 409a046
     - ``bash .ci/run`` on a clean clone with an empty home (9 steps), with run 14's flow and views
     - 9 passed, 21 min 54 s (beside the top's sign-off)
     - mutants, coverage, tile to global placement, both early sign-offs, the view derate check on its bad input (FLW-0072)
     - this table
   * - run 15 (top)
     - ef4fd1b, 1081199 (skew stage and finish)
     - ``make finish-top`` on run 13's tile and run 14's views: tree, global route with the port gates lifted and hold repaired at its end, routing, threshold swaps, clock-flavour swaps
     - routed, 0 violations after 7 router passes (1 h 58 min, peak 25.1 GB)
     - flow figures: setup +5.2 ps (SS), hold +3.1 ps (FF, both modes); port registers within 35.8 ps of the mean of all flops on the global routes
     - ``top_run_15.rst``, ``top_route_15.png``
   * - top-signoff-7a
     - 01579b8 (run 15), pending rows of run 14
     - every check of the top, ``--record``, stopped after its timing checks
     - slack and clocks failed only on pending rows under which nothing failed any more
     - setup +5.2 ps (SS), hold +3.1 ps (FF), +12.6 ps (TT), +21.0 ps (SS), every mode and corner
     - ``top_run_15.rst``
   * - top-release-7a
     - 01579b8 (run 15)
     - ``signoff run signoff/zcull.toml --release`` (own ``--out``), beside a ``--record`` run and the own checks
     - FAIL: 29 passed; routing (its router stopped by the kernel's out-of-memory killer) and record (hold +0.003 ns against the recorded -0.033 ns of run 14)
     - slack, clocks, electrical, equiv, lvs, ir, gatesim, mutants, drc (323 of 1,615 windows), levels and goals pass; power 178.7 mW
     - ``top_run_15.rst``
   * - top-signoff-7b
     - 01579b8 (run 15)
     - every check of the top, ``--record``, beside the release run
     - no verdict: its own process was stopped by the out-of-memory killer
     - none
     - this table
   * - own-checks-7
     - c8831ad (run 15)
     - the project's own checks on both routed levels
     - all pass but flat timing
     - flat setup -39.8 ps (SS, trunk ends), hold -14.7 ps (FF, ``rst_n`` port under the flat session's budgets), every path across the tiles' edges meets hold (+7.6 ps at FF); full load 160.526 mW, one quadrant 29.86%, idle 4.23%; drop 9.61 mV VDD, 11.94 mV VSS; SLVT 14.85%, gated 99.75%, tile 59.03%, channels 10.152 um; 16 chains shift
     - ``top_run_15.rst``
   * - handoff-compare-4
     - 01579b8 (views of run 15)
     - ``make handoff-compare``
     - fails 6 of 20 items, the classes of handoff-compare-3 within 0.4 ps
     - top register-to-output hold 27.4 ps (SS), 19.0 ps (FF); top inputs at SS 15.6 and 15.8 ps; tile inputs at SS 11.1 and 10.1 ps
     - ``top_run_15.rst``
   * - view-slew-13
     - 01579b8 (scratch copies of ``flow/zcull_tile/abstract.tcl``)
     - the tile's SS view written again from run 13's tile with ``set_input_transition`` 60 and 150 ps on every input but ``clk``
     - setup arcs +18.4 to +23.3 ps (60 ps) and +38.5 to +57.4 ps (150 ps) against the committed views' ideal input slew; hold arcs -15.5 to -20.8 and -38.9 to -53.3 ps
     - explains flat setup at the trunks' ends; not committed
     - ``top_run_15.rst``, section 8
   * - top-signoff-7c
     - 68a413e (run 15)
     - every check of the top, ``--record``, alone on the machine
     - PASS: 30 passed, none open
     - setup +5.2 ps (SS), hold +3.1 ps (FF), port skew 36.3 ps (SS), clock slew 58.6 ps (TT), IR 1.05%, DRC and LVS clean, mutants 29 of 30 and 18 of 20, die 156,430 um2, power 178.7 mW
     - ``top_run_15.rst``, ``signoff.csv``
   * - top-release-7b
     - a5f021c (run 15)
     - ``signoff run signoff/zcull.toml --release`` (own ``--out``), after top-signoff-7c
     - PASS: 31 passed
     - as top-signoff-7c; record compared with it
     - this table
   * - ci-a5f021c
     - a5f021c
     - ``bash .ci/run`` on a clean clone with an empty home (9 steps), beside top-release-7b
     - 9 passed, 21 min 50 s
     - mutants, coverage, tile to global placement, both early sign-offs, the flow checks on their bad inputs
     - this table
   * - tile-signoff-8
     - 3ce63e5 (run 13 tile, views at an 80 ps input slew)
     - every check of the tile, ``--record``, beside run 16's tree
     - PASS: 28 passed, rebuilt 8 of 8
     - as tile-signoff-7 (the record file unchanged); the committed views equal the rebuilt ones
     - ``signoff.csv``
   * - handoff-compare-5
     - 3ce63e5 (run 13 tile, views at an 80 ps input slew)
     - ``make handoff-compare`` for the tile alone (SS and FF), with the data inputs driven at the views' stated slew
     - passes 8 of 8 tile items
     - input classes 0.0 ps apart at SS and FF; register-to-output hold 9.4 ps (SS) and 6.8 ps (FF)
     - ``top_run_16.rst``
   * - run 16a (top)
     - 28e48dc (floorplan to tree), 3ce63e5 (global route)
     - ``make finish-top`` on run 13's tile and its views at 80 ps: floorplan, placement, tree, global route with one lift pass
     - stopped 11 minutes into detailed routing
     - global route's end: setup -23.4 ps (SS), hold +19.5 ps (FF); 189 of the record gate's 413 registers 30.9 to 56.5 ps after the mean on the lifted routes
     - ``top_run_16.rst``
   * - run 16 (top)
     - f8328e6 (global route and routing), 54b5730 (ECO, skew stage, finish)
     - global route from run 16a's tree with the lift repeated (three passes), routing, threshold swaps, skew stage with the slew, launch and SS hold rules
     - routed, 0 violations after 8 router passes (2 h 19 min, peak 24.7 GB)
     - flow figures: routed setup -70.2 ps (SS), +2.4 ps after the skew stage; hold +3.1 ps (SS), +5.1 ps (FF); port registers -42.7 to +21.0 ps about the mean on the global routes; one tile pin at 81.1 ps
     - ``top_run_16.rst``, ``top_route_16.png``
   * - top-signoff-8
     - c60f73c (run 16)
     - every check of the top, ``--record``, beside the own checks
     - FAIL: 29 passed; electrical (``u_tile_0/bc_data[165]`` 81.1 ps against 80, both modes; entered in ``signoff/pending`` after the run)
     - setup +2.4 ps (SS), hold +3.1 ps (SS), +10.5 ps (TT), +5.1 ps (FF), both modes; port skew 38.0 ps (SS); clock slew 49.6 ps (TT); IR 1.05%; DRC (323 of 1,615 windows) and LVS clean; mutants 29 of 30 and 18 of 20; power 179.1 mW
     - ``top_run_16.rst``, ``signoff.csv``
   * - own-checks-8
     - c60f73c (run 16)
     - the project's own checks on both routed levels, beside top-signoff-8
     - all pass but flat timing
     - flat setup +8.5 ps (SS), hold -16.0 ps (FF, ``tri_data[6]`` port under the flat session's budgets), every path across the tiles' edges meets hold (+22.6 ps at FF); full load 160.985 mW, one quadrant 30.05%, idle 4.23%; drop 9.61 mV VDD, 11.95 mV VSS; SLVT 15.04%, gated 99.75%, tile 59.03%, channels 10.152 um; 16 chains shift
     - ``top_run_16.rst``
   * - handoff-compare-6
     - c60f73c (views of run 16)
     - ``make handoff-compare``
     - fails 4 of 20 items, all the top's
     - tile: all 8 pass (inputs 0.0 ps); top inputs at SS 14.8 and 15.6 ps (``scan_in[5]``); top register-to-output hold 24.1 ps (SS, ``tri_ready``), 16.4 ps (FF, ``upd_credit``)
     - ``top_run_16.rst``
   * - ci-4b100bc
     - 4b100bc
     - ``bash .ci/run`` on a clean clone with an empty home (9 steps), with run 16's flow, views and pending rows
     - 9 passed, about 22 min
     - mutants, coverage, tile to global placement, both early sign-offs, the flow checks on their bad inputs
     - this table
   * - tile-release-10
     - 103a037 (run 13 tile, views at an 80 ps input slew)
     - ``signoff run signoff/zcull_tile.toml --release`` (own ``--out``, four cores)
     - PASS: 29 passed; not applicable: frozen, macros, antenna, levels, faults
     - setup +8.5 ps, hold +5.1 ps, power 11.762 mW, die 9,585.1 um2, as tile-signoff-8
     - this table
   * - run 17a (top)
     - 103a037 with the routed repair stage of this run's commit, on run 16's clock-flavour swaps
     - routed repair stage: two repeaters, 28 tile clock delay buffers, and the nets of 1,044 untouched pins at the router's third-pass window edges routed again with the 40 changed nets
     - stopped: the router's first pass left 3,430 violations, its second 1,619, and its third stopped after 75 minutes with DRT-1231 on an untouched flop's SE pin (``u_merger_1.g_quadrant[2].read[4]``) whose net had kept its wires; stopped by hand at the start of the second attempt, and the stage changed to route only the changed nets
     - on estimates before routing: setup +31.3 ps (SS), hold +3.1 ps (SS), +5.1 ps (FF), shift hold +19.7 ps (FF), no pin over its slew limit
     - ``top_run_17.rst``
   * - run 17b (top)
     - the routed repair stage of this run's commit, on run 16's clock-flavour swaps
     - routed repair stage as run 17a, with only the 40 nets of the 30 new cells routed again
     - stopped: the router's passes left 1,580 and 1,531 violations, and its third stopped after 74 minutes with DRT-1231 on the same SE pin and on ``u_merger_1.g_quadrant[3].entry[79]``'s SI pin; stopped by hand at the start of the second attempt; the finish keeps the clock-flavour swaps' database (``TOP_REPAIR=0``), so run 16's final database stands
     - as run 17a before routing
     - ``top_run_17.rst``
   * - run 17c (top, probe)
     - scratch copy of the routed repair stage of e7e4cbc, on run 16's routed database before the swaps
     - the same changes (three repeaters: one more net at 77.1 ps before the swaps; 28 delay buffers), routed from the router's database
     - stopped by hand in the router's first pass: 71 and 662 violations at 20% and 30% of the die, against 70 and 661 in run 17b
     - the swaps are not what the router finds wrong
     - ``top_run_17.rst``, section 4
   * - ci-d01327f
     - d01327f
     - ``bash .ci/run`` on a clean clone with an empty home (9 steps), beside run 17d
     - 9 passed, 24 min
     - mutants, coverage, tile to global placement, both early sign-offs, the flow checks on their bad inputs
     - this table
   * - run 17d (top, probe)
     - scratch session of ``detailed_route`` on run 16's routed database
     - the router on its own finished database, nothing changed and no wire taken off
     - first pass: 1,520 violations across the die (run 17b: 1,580)
     - the repair stage's routes meet violations that the router reads on its own finished database
     - ``top_run_17.rst``, section 4
   * - run 17 (top)
     - d0836c5 (repair stage), 7c5c3be (trim stage and finish), on run 16's stages to the clock-flavour swaps
     - routed repair stage with the tree's non-default rule off for its route, then the trim stage, finish and hand-off views (02f0f56)
     - routed in one attempt, 60 then 0 violations (28 min, peak 25.0 GB); tile 3's clock buffers to SLVT in the trim
     - flow figures: setup +31.3 ps (SS), hold +3.0 ps (SS) and +0.05 ps (FF) after the trim (-12.0 ps before it, tile 3's inputs), no pin over its slew limit
     - ``top_run_17.rst``
   * - top-signoff-9
     - d9a8d0d (run 17, views of 02f0f56)
     - every check of the top, ``--record``, beside the own checks
     - PASS: 30 passed; not applicable: frozen, antenna, faults, record
     - setup +31.3 ps (SS), +139.4 ps (TT), +189.2 ps (FF); hold +3.0 ps (SS), +10.4 ps (TT), +0.05 ps (FF), both modes; port skew 39.2 ps; clock slew 49.6 ps (TT); IR 1.05% (7.37 mV); DRC and LVS clean; rebuilt 8 of 8; mutants 29 of 30 and 18 of 20; power 179.2 mW; die 156,430 um2
     - ``top_run_17.rst``, ``signoff.csv``
   * - own-checks-9
     - d9a8d0d (run 17)
     - the project's own checks on both routed levels, beside top-signoff-9
     - all pass: flat timing in both modes at SS and FF, scan shift (tile and top), four-state, shares, utilization, the drop as the levels add, power ratios
     - flat hold +3.0 ps (SS), +2.7 ps (FF), setup +8.5 ps (SS), +178.2 ps (FF); across the tiles' edges hold +38.5 ps (SS), +2.7 ps (FF); SLVT 15.04% (top 5.07%), gated 99.75%, tile 59.03%; drop 9.61 mV VDD, 11.95 mV VSS; full load 161.061 mW, one quadrant 48.448 mW (30.08%), idle 6.892 mW (4.28%)
     - ``top_run_17.rst``
   * - handoff-compare-7
     - f0399d9 (views of run 17, 02f0f56)
     - ``make handoff-compare``
     - fails 4 of 20 items, all the top's, as handoff-compare-6 within 0.1 ps
     - tile: all 8 pass; top inputs at SS 14.8 and 15.7 ps (``scan_in[5]``); top register-to-output hold 24.2 ps (SS, ``tri_ready``), 16.4 ps (FF, ``upd_credit``)
     - ``top_run_17.rst``
   * - ci-492702a
     - 492702a
     - ``bash .ci/run`` on a clean clone with an empty home (9 steps), with run 17's flow, views and the empty pending list
     - 9 passed, 22 min
     - mutants, coverage, tile to global placement, both early sign-offs, the flow checks on their bad inputs
     - this table
   * - top-release-11
     - 0d72e64 (run 17, views of 02f0f56)
     - every check of the top, ``--release``
     - PASS: 31 passed; not applicable: frozen, antenna, faults
     - every figure equal to top-signoff-9's (setup +31.3 ps at SS, hold +0.05 ps at FF, port skew 39.2 ps, clock slew 49.6 ps at TT, IR 1.05%, DRC and LVS clean, rebuilt 8 of 8), the RTL simulation's time aside
     - this table
   * - handoff-compare-8
     - 7264475 (run 17's databases; the top's views written without the SDC's input drivers at 40 ps, read with an early derate of 0.915)
     - ``make handoff-compare``
     - fails 1 of 20 items: the top's register-to-output hold at SS, 11.9 ps (``tri_ready``, the view the more pessimistic)
     - tile: all 8 pass, as before; top inputs within 0.1 ps at SS and FF (from 14.8 and 15.7 ps); top register-to-output hold 11.9 ps (SS), 8.4 ps (FF); setup register to output 2.5 ps (SS), 2.3 ps (FF)
     - integration document, section 10
   * - top-release-12
     - 94ebe10 (run 17, the top's views of 7264475)
     - every check of the top, ``--release``
     - PASS: 31 passed; not applicable: frozen, antenna, faults
     - every figure equal to top-signoff-9's and top-release-11's, the RTL simulation's time aside; rebuilt 8 of 8 on the views of 7264475
     - this table
   * - tile-release-12
     - 94ebe10 (run 13's tile)
     - every check of the tile, ``--release``; a first attempt beside top-release-12 and clean-15's tile route was stopped when that route ran out of memory, and this run began again alone
     - PASS: 29 passed; not applicable: frozen, macros, antenna, levels, faults
     - every figure equal to tile-release-10's, the RTL simulation's time aside
     - this table
   * - ci-0ad7097
     - 0ad7097
     - ``bash .ci/run`` on a clean clone with an empty home (9 steps), beside clean-15's top placement and tree
     - 9 passed, 25 min
     - mutants, coverage, tile to global placement, both early sign-offs, the flow checks on their bad inputs
     - this table
   * - clean-15
     - 0d72e64, fast-forwarded to 94ebe10 during the tile's global route (the commits between change only the top's view writer, the views' comparison and the committed top views, which no layout stage reads)
     - ``make signoff`` from a clean clone into an empty build folder; the tile's route was stopped out of memory beside top-release-12 and tile-release-12, and ``make signoff`` was started again in the same folder, from its stage stamps; stopped by hand after the top's tree
     - the tile of run 13 again: ``final.v``, the three Liberty views and the LEF equal by bytes, ``final.spef`` but for its date line, ``final.gds`` equal in cells and shapes (KLayout's layout comparison, seen to fail on a copy with one shape moved 5 nm); its databases differ in the order of some pin-access lists from global route on. The top's ``synth.v``, ``floorplan.odb``, ``gplace.odb`` and ``place.odb`` equal by bytes; its tree differs: the port registers' second balancing round found 220 late registers, run 17's 222
     - the balancing walked the registers in the order of their object handles, which spell each pin's address (``_4914d15783550000_p_Pin`` in one session, ``_4964b81c40560000_p_Pin`` in the next); fixed in 363d3e0, so run 17 cannot be rebuilt from 94ebe10
     - this table
   * - run 18a (top, first attempt) and run 18b-1 (tree built again)
     - c02da2a (363d3e0: registers balanced and scan nets pruned in name order; c02da2a: one flavour procedure for the skew and trim stages)
     - ``make finish-top`` in ``build/zcull`` and ``make cts-top`` in a folder of its own, side by side on cores of their own; 18a stopped in global route
     - placement equal to run 17's by bytes; the two trees equal in every instance's master, place and orientation and every net's pins but one delay buffer's orientation (``delaybuf_191_clk``, MX against R180, after ``optimize_mirroring``); the port registers' rounds as clean-15's (220 late in the second)
     - the handle order is gone; the mirroring breaks a tie in a chain of delay buffers differently in each session
     - this table
   * - run 18 (top) and run 18b (tree built again)
     - f263e8e (the clock-net drivers held during the tree stage's mirroring)
     - as above, from the placement; run 18 went on into global route at 16:07 and stopped with the session
     - the two trees equal in every instance's master, place and orientation and every net's pins in order (a dump of each database); the two ``cts.odb`` files differ in 105 bytes of an internal table of the database, as the tile's did in clean-15, whose outputs came out equal
     - two builds of the top's tree now agree; global route and the stages after it, the sign-off and a clean-clone build of run 18 are still to run
     - this table
   * - ci-f263e8e
     - f263e8e
     - ``bash .ci/run`` on a clean clone with an empty home (9 steps), its OpenROAD sessions on cores 12 to 14, beside runs 18 and 18b
     - 9 passed, 19 min
     - mutants, coverage, tile to global placement, both early sign-offs, the flow checks on their bad inputs
     - this table
   * - run 18 (top), global route and route
     - f263e8e
     - ``make finish-top`` in ``build/zcull`` from run 18's tree; global route 31 min (4 threads), then detailed routing stopped by hand after 37 min
     - global route: setup -4.0 ps at SS, hold +18.3 ps at FF after two hold rounds (run 17: -2.5 and +20.0 ps), 38,892 cells, 58.0% utilization, no overflow after the lift passes' routes (groute-probe-18, the router's messages); the tile trunk (``tile_clock_root_net``) with 180.7 um of its west half on M2 (run 17: 0.0 um, on M4 and M6), and ``tile_clock_west/A`` at 449.7 ps of slew at SS on the estimate (run 17: 243.0 ps)
     - the third full global route of the stage, after the second lift pass, took the trunk off the clock layers; routing it so would have put the tiles' west branch far over the clock slew limit, so the run was stopped and the cause read first (next rows)
     - this table
   * - groute-probe-18
     - f263e8e
     - four sessions of the global route stage from run 18's tree, each to the lift passes' last route: one with a layer report after each step, one with the router's messages, one with a full timing update and one with ``set_routing_layers`` set again before each route
     - all four: the trunk on M4 and M6 after the first two routes and with 180.7 um of M2 after the third, the same in every session; an incremental route of the net after touching its pin changed nothing and the next repair stopped on EST-0104
     - the route repeats exactly and the cause lies inside the global router, not in stale timing or layer settings; the tree builder's branch nets kept to M4 to M7 but one with 28.5 um (wire guides); fixed by lifting the guides after the last route (8b57657)
     - this table
   * - clean-16
     - 8ff9d6b
     - ``make synth-top finish-tile`` and ``make cts-top`` from a clean clone into an empty build folder (``/var/cache``), the tile on cores 0 to 3 and 12 to 14 beside run 18's global route and route
     - the tile of run 13 a third time: ``synth.v``, ``final.v``, ``final.def``, the LEF and the three Liberty views equal by bytes, ``final.spef`` but for its date line, ``final.gds`` equal in cells and shapes (KLayout); the top's ``synth.v``, ``floorplan.odb``, ``gplace.odb`` and ``place.odb`` equal by bytes to run 18's, its tree equal in every instance and net (the database dump), ``cts.odb`` differing in 256 bytes of the internal table
     - a third build of the top's tree agrees with runs 18 and 18b
     - this table
   * - run 19 (top), global route
     - 8b57657 (branch clock nets' guides lifted off M2 and M3)
     - ``make finish-top`` in ``build/zcull`` from run 18's tree (its stamp held), global route 26 min (4 threads, cores 8 to 11), then detailed routing from 19:27 (8 threads, cores 4 to 11)
     - global route as run 18's: setup -4.0 ps at SS, hold +18.3 ps at FF; the lift moved 4 guide segments on 2 branch nets (``tile_clock_root_net``: 185.3 um of M2 and M3 wire guides to 5.7 um; ``clknet_leaf_0_u_trunk_1.second_clk``: 28.5 to 5.1 um), and no branch net keeps a wire guide over 5 um on M2 or M3
     - the stage's estimates still read the trunk on M2 (``groute_electrical.txt``: ``tile_clock_west/A`` 449.7 ps at SS)
     - this table
   * - clean-16, global route
     - 8b57657 (the clone fast-forwarded from 8ff9d6b; the commits between change the global route stage and the records)
     - ``make groute-top`` in clean-16's folder, cores 0 to 3, beside run 19's detailed routing
     - ``groute.odb`` equal to run 19's in every instance's master, place and orientation, every net's pins and every net's routing guides in order (a dump of each database); the files differ in size and in the order of internal tables
     - two builds of the global route agree; detailed routing, which holds 25 GB, waits for run 19's to end
     - this table
   * - ci-eb91d53
     - eb91d53
     - ``bash .ci/run`` on a clean clone with an empty home (9 steps), on cores 0 to 3 and 12 to 14, beside run 19's detailed routing
     - 9 passed, 17 min
     - mutants, coverage, tile to global placement, both early sign-offs, the flow checks on their bad inputs
     - this table
   * - run 19 (top), routing and the routed stages
     - 8b57657
     - detailed routing 1 h 52 min (8 threads, peak 25.1 GB), then the threshold swaps (``eco``), the clock-flavour swaps (``skew``) and the routed repair stage, in ``build/zcull``
     - routed with 0 violations after the router's last pass (16,329 after its first; run 17: 16,322); the tile trunk on M4 (423.4 um of its 426.2 um); on the routed extraction setup -122.9 ps at SS and hold -22.6 ps before the swaps (run 17: -70.2 and -0.8 ps), -77.8 ps after 2,236 cells went SLVT; after the clock-flavour swaps -34.8 ps and -13.8 ps, with tile 0's clock buffers one flavour slower undone twice although setup would have gone to -1.8 ps, since hold moved by 0.01 ps; the repair stage delayed every tile's clock pin by 10.7 to 41.7 ps at FF (three or four buffers each)
     - the stage's estimates at global route read the trunk on M2, so its repairs timed the west tiles' clock late; the worst setup paths end at tile 0's inputs (its clock one flavour slower took setup from -34.8 to -1.8 ps); finished figures and sign-off follow in the run's record
     - ``runs/top_run_19.rst``
   * - groute-probe-19
     - 8b57657
     - two sessions of run 18's global route stage to its third route, from copies of run 18's tree: (A) the hand-built clock buffers marked as the tree builder marks its own (source type TIMING), (B) the tree's non-default rule (double spacing) set on the tile trunk
     - (A) the trunk with 180.7 um of M2, as before; (B) the trunk wholly on M4 and M5 (425.2 and 5.7 um)
     - the router held the builder's nets, which carry that rule, on the clock layers, and a trunk without it not (next row)
     - this table
   * - groute-trial-20
     - e180437 (the tree's non-default rule on every branch clock net of 50 um or more without one, before the first route)
     - the global route stage from run 18's tree in a folder of its own, cores 0 to 3, beside run 19's routed stages
     - 40 nets took the rule; setup -21.6 ps at SS and hold +19.6 ps at FF after two hold rounds (run 19: -4.0 and +18.3 ps); the trunk on the clock layers, three branch nets with M2 and M3 wire guides over 5 um before the lift (worst 45.6 um) and after it 22.8 um at worst, in segments under 5 um each
     - the estimate now sees the trunk as it routes, and setup at global route is 17.6 ps worse for it; not adopted, since run 19 closed setup on the routed extraction without it, and the change was taken out of the flow again
     - this table
   * - run 19 (top), finished
     - 8b57657
     - the routed repair stage (34 cells, 47 nets routed again in one attempt), the trim stage and the finish, in ``build/zcull``
     - the finish stage's report on its own extraction: setup +25.3 ps at SS (``fifo_level[5]`` into the SRAM band gate's enable), hold +15.2 ps at SS and -0.9 ps at FF (input ``tri_data[6]`` into ``record_data[6]``, two HB4 cells on the path), no pin over its slew, load or fanout limit; the trim stage found no tile input under its hold target and changed nothing
     - to be signed off; the port's hold at FF is the one figure that the flow's own report misses
     - ``runs/top_run_19.rst``
   * - handoff-views-19
     - 6edd368 (the views committed in e0a9ac0)
     - ``make handoff-views`` and ``make handoff-copy`` on run 19's top and run 13's tile, cores 12 to 14
     - the tile's LEF, Liberty, netlists and SDCs equal to the committed ones; the top's Liberty at SS, TT and FF (one corner a session), netlists and mode SDCs written again; its LEF unchanged
     - committed as the hand-off views of run 19
     - ``handoff/``
   * - top-signoff-10
     - 6edd368, started with run 19's views in the tree and committed as e0a9ac0 a minute later (no file that the run reads changed)
     - ``signoff run signoff/zcull.toml --record`` on run 19, 8 jobs on cores 0 to 7, 38 min
     - SIGNOFF PASS: 30 passed; not applicable: frozen, antenna, faults, record. Setup +25.3 ps at SS (+144.1 TT, +188.7 FF), hold +15.2 ps at SS, +14.9 ps at TT and +6.1 ps at FF in both modes, port skew 44.7 ps, clock slew 45.9 ps at TT, IR drop 1.05% (7.37 mV), DRC 0, router violations 0, LVS pass, rebuilt 8 of 8, 38,926 placed cells, power 179.4 mW
     - the top signed off on a layout whose flow rebuilds to global route (clean-16); hold at FF up from +0.05 ps (run 17) to +6.1 ps
     - ``signoff.csv``, ``top_run_19.rst``
   * - own-checks-19
     - 6edd368 (run 19, run 13's tile)
     - the eight own checks on the final netlists, cores 8 to 11, beside top-signoff-10
     - scan shift: the tile's chains (4,138 flops) and 16 of 16 top chains pass; four-state passes; flat timing FAILS on one item: setup -1.0 ps at SS in functional mode (``scan_in[12]`` into ``cu_value[127]`` SI), the rest pass (setup +180.2 ps at FF, hold +15.2 SS and +5.1 FF, across the tiles' edges setup +65.8 SS, hold +32.6 SS and +8.3 FF; shift mode hold +15.2 SS and +5.1 FF); shares (SLVT tile 15.98%, top 7.80%, block 15.27%; gated 99.93, 99.01, 99.75%), utilization 59.03% and channels 10.152 um pass; power ratios pass (full 161.227 mW, one quadrant 48.602 mW, 30.15%; idle 6.962 mW, 4.32%); the drop as the levels add passes (9.61 mV VDD, 11.95 mV VSS, limit 14 mV)
     - the scan input's functional budget is the one own check that run 19 misses
     - this table
   * - handoff-compare-19
     - 6edd368 (run 19's views)
     - ``make handoff-compare``, each level, side and corner in a session of its own, cores 12 to 14
     - 19 of 20 items within 10 ps; the top's register-to-output hold at SS 13.1 ps (``tri_ready``; run 17's views: 11.9 ps), at FF 9.1 ps; the tile's as before (hold register to output 9.4 ps SS, 6.8 ps FF)
     - the same miss as on run 17's views, 1.2 ps wider
     - this table
   * - ci-f926b1b
     - f926b1b
     - ``bash .ci/run`` on a clean clone with an empty home (9 steps), on cores 0 to 7, beside the drop check of own-checks-19
     - 9 passed, 16 min
     - mutants, coverage, tile to global placement, both early sign-offs, the flow checks on their bad inputs
     - this table
   * - ci-a898df6
     - a898df6
     - ``bash .ci/run`` on a clean clone with an empty home (9 steps), on cores 0 to 11, the machine otherwise idle
     - 9 passed, 16 min
     - mutants, coverage, tile to global placement, both early sign-offs, the flow checks on their bad inputs
     - this table
