.. ============================================================================
.. top_signoff_1.rst
.. First whole sign-off of the top
.. ============================================================================

==================================
Top sign-off, run top-signoff-1
==================================

``signoff run signoff/zcull.toml --record -j 6`` on the final database of
run 9 (commit eea43f6 for the flow, d4821b1 for the configuration as run),
with the tile views and GDS of tile-signoff-3. The run took about 40 minutes,
most of it in mutants (2,315 s) and DRC. Its verdict was SIGNOFF FAIL, for
two reasons: misses of the layout, listed below, and rows of
``signoff/pending`` that nothing failed under any more, which the run asks
to remove. The pending list was rewritten from this run.

1 Passed
========

lock, design, bench, mutants (96.7% and 85.0%), coverage (100% lines,
99.7% branches), gatesim on the synthesized and the final netlist (twelve
runs, three random starts and all ones each), size, crossings, placement,
macros, grid, antenna, power (175.8 mW, of which 165.7 mW in the tiles and
SRAMs), corners, parasitics, sdc, constrained, exceptions, levels (the
tile's own run says PASS) and goals (333 triangles per kcycle, 34
clocks); rebuilt had no view listed to judge. The figures went to
``runs/signoff.csv``.

2 Failed
========

=============  ==============================================================
check          miss
=============  ==============================================================
structure      4 unread inputs, tri_data[28:30] and upd_data[47], the
               reserved bits of the interface (sections 2 and 4). They are
               now listed under ``[[allow]]``; a run of ``--only
               structure`` then passed.
equiv, rtl     16 of 4,688 macro inputs differ from the synthesized netlist
               and the RTL: the tiles' scan_in pins, which the chain stitch
               drives from the last flop of each top segment.
               ``[[inserted]]`` takes top ports only (a try with
               ``u_tile_*/scan_in*`` was refused: it matches no port), so
               the item is open as a tool limit. The scan shift simulation
               passes through these pins on all sixteen chains.
routing        10 router violations: M5 port pins against M5 strap ends on
               the north and south die edges, and one M4 short at the west
               edge of u_tile_0
drc            9 M5.AUX.3 ('M5 may not bend') at the north-edge port pins
lvs            2 shorts, VDD and VSS to tri_data and bin_data pins, at the
               same strap ends
ir             4.81% on VSS and 3.49% on VDD against 1.5%, worst at FIFO
               banks 5 and 1
slack          setup -60.2 ps at SS (bc_param_valid_1[3] into u_tile_7, 25
               endpoints, -584 ps in all); hold -79.8 ps at SS, -65.6 ps at
               TT and -61.4 ps at FF (rst_north_n into the SI pin of
               merger_tag_data_0[1]; 231 endpoints at FF)
clocks         port skew 64.8 ps against 50 (226 of 600 port registers);
               clock slew 167.4 ps at TT against 60 ps, on 111 of 7,827
               clock pins at the trunk_param_valid registers
electrical     the sixteen scan_out ports and bin_ready meet logic with no
               port buffer; scan_out[4] slews 554 ps at SS against 200 ps
=============  ==============================================================

Figures of the run: clock latency 683.8 ps, clock skew 190.0 ps, die
836.7 x 186.0 um, utilization 57.7%, 31,005 placed cells, 563.7 mm of wire,
18,723 cells after synthesis.

3 Causes and next steps
=======================

- The top's grid extends its straps to the die edge, where the port pins
  on M5 stand; the tile's fix (straps stopped at the core edge) applies.
- The top's ports have no buffers, unlike the tile's (``buffer_ports``).
- Hold at ``merger_tag_data`` comes from ``rst_north_n`` into SI of a
  chain hop between leaf nets. Hold repair at the tree and at global
  route both ended with RSZ-0064 (not all hold checks repaired within the
  margin).
- The setup miss is a clock-gate enable inside the tile: the tile view's
  setup at ``bc_param_valid`` is 87 ps kinder than flat timing through to
  the tile's root gate (own-checks-2).
- The IR drop is not yet read by its map.

4 Run top-signoff-2
===================

The whole run was repeated with the rewritten pending list and the
``[[allow]]`` entry (configuration of commit 2472568, same databases). Its
verdict is SIGNOFF OPEN: 21 checks pass, and equiv, rtl, routing, ir, drc,
lvs, slack, clocks and electrical are open, each under its pending row.
structure now passes, and record finds all 19 figures within 2% of
``runs/signoff.csv``. frozen, antenna (the kit has no antenna rules), rebuilt and faults have nothing to judge.

