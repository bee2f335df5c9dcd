.. ============================================================================
.. own_checks_1.rst
.. First results of the project's own checks
.. ============================================================================

===========================
Own checks, first results
===========================

The project's own checks (``scripts/``, ``make`` targets in
``scripts/verify.mk`` and ``scripts/measure.mk``) measure what ``signoff``
does not. Each prints one PASS or FAIL line a check and fails on a missing
input or a tool error. Each was also run once on a bad input, and failed
there as it should. The top was not yet routed, so the top's part of every
figure comes from a placed database, and the figures below name the
databases that they read.

1 Results
=========

The table lists each check, the databases it read and its result.

====================  ==============================  =============================================
check                 databases                       result
====================  ==============================  =============================================
scan-shift-tile       tile-route-1                    PASS: chains of 2,035 (inverting) and 2,034
                                                      flops; 4,069 of 4,069 scan flops on chains
scan-shift-top        top-place-2, tile-route-1       PASS: 16 chains of 2,519 to 2,525 flops,
                                                      7,835 of 7,835 top scan flops on chains
four-state            RTL of commit 5836d94           PASS: 8-clock reset, 5,901 clocks with traffic,
                                                      no X or Z on tri_ready, bin_valid, upd_credit
four-state-tile       tile-route-1 netlist (Icarus)   PASS: no X after an 8-clock reset, 120
                                                      results
shares                tile-route-2, top-place-4       PASS: SLVT 12.63% tile, 0.00% top, 11.92%
                                                      block; gated flops 99.98%, 99.32%, 99.85%
utilization           tile-route-2, top-place-4       PASS: tile 58.40%; channels 10.044 um
power-ratios          tile-route-1, top-place-2       PASS: idle 2.85%, one quadrant 29.64% of
                                                      the workload (154.30 mW standard cells, TT)
ir-levels             tile-route-1, top-place-2       PASS: 12.59 mV VDD and 13.28 mV VSS (1.90%)
                                                      at the worst tile, against 14 mV
flat-timing           tile-route-1, top-place-2       FAIL: the placed top has no clock tree
                                                      (5.4 ns slew on clk), so the figures mean
                                                      nothing yet
====================  ==============================  =============================================

The bad inputs and their failing lines are listed below.

====================  ==========================================  ======================================
check                 bad input                                   result
====================  ==========================================  ======================================
scan-shift-bad        ``tests/cases/scan_cut.py`` ties one SI of  SCAN SHIFT FAIL on chain 0 ("shifts
                      tile chain 0 low                            from constant 1'b0")
four-state-bad        ``+reset_cycles=1``                         FOUR STATE FAIL, X in 5,488 clocks
shares                gated-flop limit raised to 100%             FAIL gated_tile 99.98
utilization           channel limit lowered to 10 um              FAIL channel_u_tile_0_u_tile_1 10.206
power-ratios          idle limit lowered to 1%                    FAIL idle_ratio 2.85
ir-levels             limit lowered to 0.1%                       FAIL ir_levels_VDD 12.59
flat-timing           one tile copy without its SPEF              FAIL annotation 52106
====================  ==========================================  ======================================

2 Limits of these figures
=========================

- Power: the bench runs on the gate-level block in Verilator (build about
  60 minutes, each run under a minute), and its SAIF covers the whole run,
  reset and FIFO fill included, because Verilator's SAIF writer ignores
  ``$dumpon``. SRAM power is left out, and glitches are not counted. Each
  tile copy is timed on the tile netlist and the top with the tiles as
  black boxes, and the levels are added, because OpenSTA's SAIF reader does
  not go inside the copies of a linked top.
- IR: the top's drop at a tile is the solver's value at the tile's centre,
  and all eight tiles draw the hottest copy's power. On the placed top the
  top's parasitics are placement estimates. Away from the tiles the top
  drops up to 17.4 mV on VSS (2.48%), over the top's 1.5% share, which
  sign-off's ir check judges on the routed top.
- Scan shift: Verilator is two-state, so a chain that depends on an
  unknown value would pass. The tile was also run in Icarus, and passed.
- None of these checks has yet read the routed top.
