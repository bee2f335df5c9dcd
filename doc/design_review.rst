.. ============================================================================
.. design_review.rst
.. Faults found in the plan and their cover
.. ============================================================================

===========================
Johor-ZCULL plan review
===========================

1 Result
========

The plan was reviewed by reading it against the requirements before design
work. Each fault below was shown with a worked case and the plan was fixed. The table gives the failing case, its severity, the fix and
the test or run that covers it. Runs are named as the bench names them
(``test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 28 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A view-0 update (bin 5,5, fine 0x3000, coarse 0x8000) waits in the
       distributor during a clear to 0xFFFF, is written after the sweep and
       culls a next-frame triangle at 0x4000.
     - high
     - 2-bit clear epoch per view, carried in the bin record and echoed in the
       update record; stale updates are dropped and their credit returned.
     - ``test=clear`` with stale-epoch updates queued and arriving; full credit
       return checked.
   * - R2
     - A registered ``bin_ready`` allows one record every two clocks, 500 a
       kcycle against the 667 that two views need.
     - high
     - ``bin_ready`` drives the output register's load enable directly; only the
       mergers' copy is registered, behind a two-entry skid buffer.
     - ``test=workload`` figure ``view_triangles_per_kcycle`` of at least 320;
       ``test=backpressure`` with random ``bin_ready``.
   * - R3
     - A coarse entry at 0x1800 survives a mid-traffic reset behind a closed
       clock gate and culls a triangle at 0x2000.
     - high
     - Reset sets every coarse entry to 0xFFFF and both epochs to zero; every
       clock gate enable is ORed with the local reset.
     - ``test=reset`` (mid-traffic, minimum length, random start); gate-level
       runs from random and all-ones starts.
   * - R4
     - v0 = (+inf, 1, 0.5, 1) projects to NaN, the bound skips it and a reached
       quadrant clamps to empty.
     - medium
     - The feeder flags any component with exponent 255; every tile gives the
       triangle the whole quadrant and no cull.
     - ``test=special``; the model's special cases.
   * - R5
     - A ``scan_en`` flop on a chain turns the first shifted 0 into a capture.
     - medium
     - ``scan_en`` is not registered and reaches every SE pin and gate test
       enable through a buffer tree.
     - Scan shift simulation through every chain at both levels.
   * - R6
     - An update that lands at cycle 22 culls a triangle read at cycle 24, and
       a gap of three cycles lets it pass; the model gives one answer.
     - medium
     - The update window is specified; the bench accepts either cull result
       inside it and checks every other field exactly.
     - ``test=workload`` with a live update stream checked against the window.
   * - R7
     - Vertices (+0.0, 0.5), (0.3, 0.5), (0.3, 0.7) give two masks under "a
       zero reaches both sides", and emptiness after the clamp never fires.
     - low
     - Reach by sign bit after the flush (+0 positive, -0 negative); emptiness
       tested on the unclamped rectangle.
     - ``test=special`` axis cases; the model's R7 case.
   * - R8
     - One lane at 22,000 cells and two at 33,000 chooses two lanes and grows
       the tile row past the die.
     - medium
     - The lane count nearer 238,000 cells is chosen only if its placed timing
       is within 5% at SS; outline and die are derived again.
     - Lane trial synthesis record in the runs table.
   * - R9
     - Twelve merger credits need about 4,400 cells against 3,500 planned.
     - medium
     - Credits are the round trip over the triangle interval, rounded up (10 at
       one lane in the plan, 11 for the measured round trip of 31 clocks); mergers planned at 4,500 cells.
     - ``test=workload`` at full rate; top cell count at synthesis.
   * - R10
     - Gated tiles take 7.1% at idle, so a top idling near full power gives
       18.2%, over 15%.
     - low
     - Top idle power at most half of its full-load power, with band trees
       gated when empty.
     - ``test=idle`` and ``test=onequad`` power against ``test=workload``.
   * - R11
     - Channels of at most 12 um can never hold rows with taps.
     - low
     - Channels are routing only, under placement blockages; tiles 0 and 7 sit
       flush with the die edges.
     - Floorplan check in CI; placement with the tap rule.
   * - S1
     - Four clears of a view within about 1,100 clocks bring its epoch back to
       0 while updates of the old epoch 0 are delayed; they match and are
       written over the cleared levels.
     - high
     - The interface forbids a clear that reuses an epoch while updates of it
       are outstanding. The unit cannot count outstanding updates, so the rule
       binds the agent.
     - ``test=clear`` with six clears of view 0 and a bench assertion of the
       rule; the protocol model finds the wrap when the rule is off.
   * - S2
     - x = 1, w = 1 + 2^-17, A = -1023/1024, Sx = 0.5, Ox = 2: rounding w to
       one value before the bounds gives pixel 514 (bin 16) for the exact
       510.03 (bin 15), so bin 15 is lost.
     - high
     - The feeder truncates and the tile treats every converted input and
       parameter as an interval one unit in the last place wide from the
       ramp's operands onward.
     - The model's property test from the original FP32 values, with this
       case by name; ``test=special``.

2 Layout review
===============

The routed top of run 10, its sign-off and the project's own checks were read
against the requirements and the floorplan document. Each finding below is a
fault shown by a report or a picture of that run, with the run that closes it
or the figure that keeps it open. The run records hold the figures.

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 28 22

   * - id
     - finding
     - severity
     - fix
     - closed by
   * - L1
     - The register tree was drawn as one H-tree over the die. Its branch
       buffers were legalized onto the first north row, and leaf nets drove
       south registers across the tile row (107 um, 260 ps of slew at SS),
       registers spread from 586 to 848 ps, port skew was 109.4 ps and 60
       clock pins slewed over 60 ps at TT.
     - high
     - A root for each band, gates split by band, bounded leaf and gate
       clusters, wide leaves split, band means balanced, clocks on M4 to M7
       (floorplan document, section 6.1).
     - Run 12: no clock net joins the bands, the tree repeats, and clock
       slew misses on 7 pins instead of 60. Run 13: clock slew met, port
       skew 74.2 ps. Run 14: port registers balanced after the tree, port
       skew 52.9 ps at SS against 50 ps (top-signoff-6); the south band's
       sigma 28.1 ps. Run 15: port registers balanced about the mean of
       all flops and the late port gates lifted on the global routes; port
       skew met at SS, TT and FF (top-release-7a). A clean-clone build of
       94ebe10 (clean-15) gave run 17's placement byte for byte and a
       different tree: the port-register balancing of run 14 walked its
       registers in the order of their object handles, which spell their
       addresses and differ between sessions. Fixed in 363d3e0 (name
       order), and in f263e8e the clock cells are held during the tree
       stage's mirroring, which broke a tie in a chain of delay buffers
       differently in each session. Runs 18 and 18b: two builds of the
       tree agree in every cell's master, place and orientation and every
       net's pins, and clean-16, a clean clone, built it a third time
       alike. Run 18's global route put 180.7 um of the hand-built tile
       trunk on M2 (groute-probe-18); since 8b57657 that stage lifts such
       guides of branch clock nets to M4 and M5, and clean-16 built run
       19's global route again exactly. Run 19: port skew 44.7 ps, clock
       slew 45.9 ps at TT (top-signoff-10). Run 20: port skew 35.8 ps at
       SS after the port registers' stage (66.6 ps before it), clock slew
       55.2 ps at TT (top-signoff-11, make-signoff-3). The stages after
       global route are still to be built twice.
   * - L2
     - Hold at the tiles' boundary missed by 30.8 ps after routing, and the
       routed repair stage stopped with DRT-1231.
     - high
     - Hold repaired at the tree and at global route in both modes, with
       margins read off run 10.
     - Run 14: -32.7 ps at FF, -24.6 ps at SS (top-signoff-6), the tiles'
       outputs into the mergers' gather registers. Run 15: a hold round at
       the end of global route and clock-flavour swaps after routing
       (skew stage); hold +3.1 ps at FF, +12.6 ps at TT, +21.0 ps at SS in
       both modes (top-signoff-7a, top-release-7a); flat timing meets hold
       on every path across the tiles' edges (+7.6 ps at FF,
       own-checks-7). Run 16: +3.1 ps at SS, +5.1 ps at FF
       (top-signoff-8), +22.6 ps at FF across the tiles' edges in flat
       timing (own-checks-8). The routed repair stage has still not routed
       to the end and stays off: in runs 17a and 17b its router stopped in
       its third pass on the same untouched flop's SE pin (DRT-1231). Run
       17: with the tree's non-default rule taken off for its route, the
       stage routed in one attempt (60, then 0 violations), and a trim
       stage mends hold at the tiles' inputs by flavour swaps; hold
       +0.05 ps at FF, +3.0 ps at SS (top-signoff-9). Run 19: hold +6.1 ps
       at FF, +15.2 ps at SS (top-signoff-10), +8.3 ps at FF across the
       tiles' edges in flat timing (own-checks-19). Run 20, with shift
       mode timed behind every clock gate: hold +1.9 ps at SS and +5.0 ps
       at FF in both modes (make-signoff-3), +6.3 ps at FF across the
       tiles' edges in flat timing (own-checks-20).
   * - L3
     - 107 data pins were over the 200 ps slew limit at SS after routing,
       because nothing repaired slew after global route.
     - medium
     - Slew repaired at global route with a 25% margin (608 violations, 629
       buffers in run 12).
     - Run 14: no pin over the limit (top-signoff-6), after slew repair
       with ``scan_en`` free at the tree and global route; 2 pins in run
       13, 18 in run 12.
   * - L4
     - Repair margins were zero at every stage, below the known change from
       each stage's estimate to the routed extraction.
     - medium
     - Each margin read off run 10 (floorplan document, section 6.2).
     - Run 12.
   * - L5
     - The tile's valid inputs drive its root clock gate's enable, so that
       path has the period less the tile's insertion delay; flat setup missed
       by 81.4 ps while the tile's view gave +7.1 ps. The mergers' gates take
       the tiles' ``res_valid`` alike.
     - high
     - Wake ports (deda6cd): each valid has a wake a clock ahead, from the
       register stage before the valid's own, registered on the receiver's
       free clock, which opens the gates; latency unchanged (34 clocks).
       The reset pipe's copies are kept apart (synthesis had merged them
       into one flop for all eight tiles). The tile's views read the
       stage's SPEF (7531204).
     - Run 13 for the root gate and reset misses. The views against flat
       timing: run 14's views carry the derates in their setup and hold
       arcs and are read with a 10% early derate, within 11.1 ps of flat
       port by port on the tile (compare-derate-13); flat setup still
       misses by 34.3 ps at the trunks' ends, whose slow edges the views'
       scalar arcs do not see (own-checks-6). Run 16: the tile's views
       measure their setup arcs at 80 ps of input slew and limit every
       data input to it (28e48dc); the top repaired the trunks to that
       limit, and flat setup meets (+8.5 ps at SS, own-checks-8) where the
       views give +2.4 ps (top-signoff-8). One tile pin stays over the
       limit (81.1 ps), and flat hold missed by 16.0 ps at FF on a port
       path: routed, the tiles' registers arrived 48.8 ps before the
       top's at FF (own-checks-8), while the flow's clock estimate, 86 to
       118 ps slow at FF, shows them after it (run 17's record, section
       4). Run 17: a repeater on the pin's net and the tiles' clocks set
       later at FF in the routed repair stage; every pin within its limit
       (top-signoff-9), and flat timing passes in both modes at SS and FF
       (hold +2.7 ps at FF, own-checks-9). The top's views against flat
       timing: run 17's views missed 4 of 20 items (handoff-compare-7);
       written without the SDC's input drivers and read with the top's
       own early derate of 0.915 (7264475), 19 of 20 pass, and the top's
       register-to-output hold at SS misses by 1.9 ps (11.9 ps at
       ``tri_ready``, the view the more pessimistic; handoff-compare-8).
       Run 19: every pin within its limit (top-signoff-10); flat timing
       misses setup by 1.0 ps at SS in functional mode on a scan input's
       path (``scan_in[12]`` into ``cu_value[127]`` SI, own-checks-19);
       its views miss the same item by 3.1 ps (13.1 ps,
       handoff-compare-19). Run 20: flat timing passes in both modes
       (setup +8.0 ps at SS, own-checks-20), and the views miss the same
       item by 0.5 ps (10.5 ps, handoff-compare-20).
   * - L6
     - Static drop at the top was 5.17% VSS and 3.32% VDD against 1.5%, and
       2.91% as the levels add against 2%.
     - high
     - Grid plan of the floorplan document's section 5.2, and the bump array
       registered with a VSS row over the FIFO banks.
     - Top-signoff-4: 1.04% on each rail; own-checks-4: 1.37% VDD and
       1.73% VSS as the levels add.
   * - L7
     - One net was open at FIFO bank 0's ``raddr_in[5]`` though the router
       reported no violation; a VDD M5 strap covered the bank's pin column.
     - high
     - No M5 supply shape within 0.2 um of any SRAM pin column, checked by
       the floorplan (FLW-0055).
     - Top-signoff-4: routing, LVS and parasitics with no open net.
   * - L8
     - The tile ``scan_in`` gates and the trunk's enable register had not been
       through layout.
     - medium
     - Run 12 is the first layout that holds both.
     - Top-signoff-4: equivalence and RTL checks pass.
   * - L9
     - About a sixth of the tile's core, in its lower west, was empty while
       the rest packed denser than 58%.
     - low
     - Read in run 13: the placer's target density (0.68) lies above the
       routed utilization, and the cluster is kept (floorplan document,
       section 2.2).
     - Run 13 (tile-signoff-6); spreading was not tried.
   * - L10
     - Pending rows were keyed wider than their misses, so a new miss under
       such a row would leave the verdict open unseen.
     - medium
     - Each row keyed to its own check items.
     - The pending list after run 12.
   * - L11
     - The README's die size and the records' figures came from different
       runs.
     - low
     - Every figure names the run that made it.
     - README after run 12.
   * - L12
     - This document said that the plan was reviewed by reviewers.
     - low
     - It says what was done.
     - Section 1.
