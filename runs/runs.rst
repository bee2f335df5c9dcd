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
