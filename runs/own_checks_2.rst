.. ============================================================================
.. own_checks_2.rst
.. The project's own checks on the routed top
.. ============================================================================

=====================================
Own checks on the routed top
=====================================

The project's own checks (``make`` targets of ``scripts/verify.mk`` and
``scripts/measure.mk``) were run at commit d4821b1 on the final databases
of tile-signoff-3 (the tile) and top-route-9 (the top). Commit d4821b1 adds
an ICGx4 model to the scan shift and power benches: both stopped on the
first try, on the top's clock gates swapped to ICGx4 (``no model for
ICGx4_ASAP7_75t_R``; Verilator's MODMISSING).

1 Results
=========

====================  ==============================  =============================================
check                 databases                       result
====================  ==============================  =============================================
scan-shift-tile       tile-signoff-3                  PASS: 2 chains of 2,068 flops, 4,136 of
                                                      4,136 scan flops on chains
scan-shift-top        top-route-9, tile-signoff-3     PASS: 16 chains of 2,558 flops (2,545 the
                                                      last, inverting), 7,827 of 7,827 top scan
                                                      flops on chains
four-state            RTL of commit 2759f42           PASS: 8-clock reset, 5,901 clocks with traffic,
                                                      no X or Z on tri_ready, bin_valid, upd_credit
shares                tile-signoff-3, top-route-9     PASS: SLVT 12.77% tile, 2.47% top, 12.03%
                                                      block; gated flops 99.98%, 99.32%, 99.85%
utilization           tile-signoff-3, top-route-9     PASS: tile 58.40%; channels 10.044 um
power-ratios          tile-signoff-3, top-route-9     PASS: idle 3.62%, one quadrant 29.21% of
                                                      the workload
ir-levels             tile-signoff-3, top-route-9     FAIL: 19.91 mV VDD (2.85%) at u_tile_4 and
                                                      19.77 mV VSS (2.83%) at u_tile_7, against
                                                      14 mV; the tile's own drop is 2.34 and
                                                      2.59 mV, the top's at the tile pins 15.9 to
                                                      17.6 mV (the top alone: 28.4 and 38.9 mV)
flat-timing           tile-signoff-3, top-route-9     FAIL: func setup -147.3 ps at SS, hold -79.8
                                                      ps at SS and -61.4 ps at FF; shift hold -79.8
                                                      ps (see below)
====================  ==============================  =============================================

Flat timing reads both final netlists, the top's SPEF and the tile's SPEF on
each of the eight copies (``read_spef -path``), every driver annotated. Its
worst setup path is the one that sign-off reports at the tile pin
(``bc_param_valid_1[3]`` into ``u_tile_7``), but flat it ends at the
tile's root clock gate and misses by 147.3 ps, where the tile's view gives
60.2 ps: the view is 87 ps kinder than the layout on this path. Hold agrees
with sign-off to the picosecond.

Weakness found: in shift mode, ``scan_en`` is held at 1, and OpenSTA passes
no rising edge through a clock gate whose test enable is held at 1, so
flat timing in shift leaves every gated register without a clock. Its
shift figures (setup +5,422.8 ps, hold +36.6 ps at SS) are therefore not a
pass; sign-off, which times these registers, reports hold -79.8 ps in
shift. A try that freed ``scan_en`` and held only the flops' SE pins was
not finished and is not in the script.

2 Bad inputs
============

Each bad input was run again at d4821b1 on these databases, and each check
failed on its named item: ``scan-shift-bad`` (chain 0 cut at flop 1,034 of
2,068: SCAN SHIFT FAIL), ``four-state-bad`` (FOUR STATE FAIL), and
``measure-bad``: flat-timing on annotation, shares on gated_tile,
utilization on channel_u_tile_0_u_tile_1, power-ratios on idle_ratio and
ir-levels on ir_levels_VDD.
