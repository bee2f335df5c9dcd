.. ============================================================================
.. verification.rst
.. Top-level testbench of Johor-ZCULL
.. ============================================================================

==========================================
Johor-ZCULL top-level testbench
==========================================

1 Testbench
===========

``tb/zcull_tb.sv`` holds the self-checking testbench of ``zcull``. It is
written from the design specification and the interface document (Johor-ZCULL
depth cull and bin unit, Johor-ZCULL interface) and uses the RTL only through
its ports. The design stands once as ``dut``. Each run is chosen with
``+test=NAME`` and ``+seed=N``, and the clock period is taken from
``+period_ns``. Verilator builds it with ``--binary --timing`` from all of
``rtl/*.sv`` (the package first) and the simulation models of the clock gate
and the fine macro.

Triangle geometry comes from the case files that ``model/gen_cases.py`` writes
into ``tests/cases``. For each triangle the expected file gives the tag, view,
epoch and reach mask, and for each quadrant the clamped rectangle, the nearest
depth and the whole, empty and fine-eligible flags. The testbench computes the
cull decision itself from these fields and from its own copies of the depth
levels, so it can insert clears, control packets, depth updates and resets of
its own while the geometry stays that of the reference model. Parameter
packets are sent as the case orders them. The one exception is a set of the
testbench's own at the end of the reset run, which the reset after it must
clear again.

Before a case is used, the testbench applies its cull rule with no update to
the whole case and compares the result with the case's bin records. A
difference fails the run, and so does a missing, short or long case file.

Every triangle sent gets a fresh tag (a 24-bit sequence number times an odd
constant), so a record that is lost, repeated or sent out of order shows as a
tag mismatch even when a case is sent twice.

2 Depth back-end model
======================

The testbench acts as the depth back-end. It starts each reset with no credit,
counts ``upd_credit`` pulses, and sends an update only while it holds a
credit. For each kept quadrant of a bin record it may queue updates to bins
inside the kept rectangle, each sent after a random delay in queue order. It
keeps the true fine level of every view, epoch and quadrant. A new fine value
is always nearer than the current one, and the coarse value sent with it is
the largest of the 64 fine entries of its coarse entry, so neither level ever
moves farther within an epoch. Updates carry the epoch of the record they
answer.

Some triangles are primed. Before such a triangle is offered, the testbench
moves every fine entry that it covers (or every fine entry of the one or two
coarse entries that it covers) nearer than its depth and waits for all
credits. The unit must then cull the quadrant. Only an epoch that the unit is
known to have reached is primed, because an update of an epoch that is still
behind a clear in the unit is dropped there.

3 Checks
========

The checks below are made at every rising edge of ``clk``.

=====================================  ============================================
check                                  condition
=====================================  ============================================
bin record held                        after an edge with ``bin_valid`` high and
                                       ``bin_ready`` low, ``bin_valid`` stays high
                                       and ``bin_data`` is unchanged
bin record content                     every field equals the expected record,
                                       with the mask inside the update window
                                       (section 4)
order, loss, repetition                records of each view arrive in the order
                                       their triangles were taken, a record with
                                       no triangle of its view in flight fails,
                                       and every run ends drained
outputs in reset                       ``tri_ready``, ``bin_valid`` and
                                       ``upd_credit`` low from the fifth clock of
                                       reset until the sweep ends
sweep length                           ``tri_ready`` rises 256 to 272 clocks after
                                       the first edge with ``rst_n`` high
credits after reset                    the first credit within eight clocks of
                                       ``tri_ready`` rising, then eight in
                                       consecutive clocks
credit count                           a credit with no update outstanding fails,
                                       so the back-end never holds more than eight
full credit return                     all eight credits are back at the end of
                                       every run
latency (latency run)                  at most 40 clocks from the accepting edge
                                       to the first edge with ``bin_valid`` high
                                       for the record
view turns (control run)               after a stall, from the fourth record on,
                                       no two records of one view follow each
                                       other while the other view has one left
drain ahead of control (control run)   in an idle unit with ``bin_ready`` high,
                                       the first triangle behind a view control
                                       packet shows ``bin_valid`` at least 24
                                       clocks after the last one ahead of it
watchdog                               each run has a cycle limit, and a drain
                                       that makes no progress for 2,000 clocks
                                       fails
=====================================  ============================================

The interface does not say how soon the outputs fall after ``rst_n`` falls,
because the reset is registered and pipelined. The testbench therefore ignores
the ports for the first four clocks of a reset (the pin register, two pipeline
stages and the output flop), and it takes no transfer in them. The 16 clocks
of slack on the sweep are also a testbench choice, as the specification gives
no upper bound.

4 Update window
===============

The testbench keeps two copies of the fine and coarse levels for each view and
epoch. The must-see copy takes an update when its credit returns, and the
may-see copy takes it when ``upd_valid`` is sampled. Credits come back in
acceptance order, so the n-th credit after the eight of the start-up belongs
to the n-th update sent.

When a triangle is taken at ``tri_``, its cull decision is computed with the
must-see copy of its view and epoch. When its record moves at ``bin_``, the
decision is computed again with the may-see copy. Because the back-end never
moves a depth farther within an epoch, the may-see levels are never farther
than the must-see levels, and any mix of the two lies between them at each
level. The quadrant's kept bit must therefore satisfy both conditions below.

- A quadrant culled with the must-see levels is culled.
- A culled quadrant is culled with the may-see levels.

Every other field is exact: tag, view, epoch, the rectangles of kept
quadrants, zero rectangles elsewhere, and the cull bit equal to an empty mask.
The decision follows the cull rule of the specification (Johor-ZCULL depth
cull and bin unit, sections 6.3 to 6.5). It is off when cull is disabled for
the view or the quadrant is whole, the coarse test covers every coarse entry
of the clamped rectangle, and the fine test is made only for a fine-eligible
quadrant.

A clear of view v fills both copies of v's next epoch with the clear value,
and a reset fills every copy with 0xFFFF and sets both epochs to zero and cull
enable off. Each copy remembers the clear, counted from reset, that filled it.
An update applies only when its epoch's copy still belongs to the latest clear
with that epoch at the time the update was taken. An update of an older epoch
is therefore never seen by a triangle behind a clear, as the specification
requires (Johor-ZCULL depth cull and bin unit, section 10.4, rule 8).

5 Clear and epoch rule
======================

The testbench keeps the rule of the interface (Johor-ZCULL interface, section
7). A clear that would bring a view back to epoch e is held back while the
back-end model holds an update of (v, e) or a triangle of (v, e) is still in
flight, because its record may still produce one. Updates already taken by the
unit do not hold the clear, since the unit drops them on entry or at the next
epoch advance (Johor-ZCULL depth cull and bin unit, section 10.4, rule 2).

An assertion checks the rule again when the clear is taken at ``tri_`` and
fails the run if it is broken. With ``+inject=epoch_rule`` the hold is
skipped, and the clear run then fails on this assertion (seen on the RTL at
cycle 2,746). The option is for that demonstration only and is not a sign-off
run.

6 Runs
======

The runs are listed below, with the plusargs of the sign-off list.

==========================  ===============================================================
run                         stimulus and what it adds to the checks of section 3
==========================  ===============================================================
``+test=workload``          workload case, both views alternating, every triangle in all
                            four quadrants, ``bin_ready`` high, live update stream, prints
                            the view rate and the measured window (section 7)
``+test=latency``           latency case, one triangle at a time into an idle unit, with
                            and without a fine test, prints ``latency_cycles`` and fails
                            above 40
``+test=idle``              idle case, configuration only, no update, for the length of
                            the workload, prints the same window for power
``+test=onequad``           onequad case at full rate with live updates, prints the window
``+test=reset``             random inputs before a first reset of eight clocks, a reset in
                            mid-traffic with records and updates in flight, a reset of
                            eight clocks in mid-transfer while ``bin_ready`` is low, a
                            reset during the sweep, and after each a record offered
                            through the reset and an update sent on the first credit;
                            after the last one, the special case's triangles from before
                            its parameter packets (parameters +0), primed triangles with
                            cull off, then with cull on; last, parameters of the
                            testbench's own in every tile (ramps 0.25, scales 1,280,
                            offsets 300), one more reset and the special case's first
                            triangles again, which must see parameters +0
``+test=clear``             first 230 records of the clear case (seven clears, parameter
                            and control changes), updates delayed up to 80 clocks so that
                            old-epoch updates arrive after each clear, then four clears of
                            view 0 in a row behind held updates, the fourth held by the
                            epoch rule, and old-epoch updates of depth 0 on the bins of
                            later triangles
``+test=special``           special case (non-finite values, zeros of both signs,
                            denormals, axis cases, reserved kinds, triangles before any
                            parameter packet) with gaps, random ``bin_ready``, primed
                            triangles and live updates, then the rounding case, with cull
                            off but for its last triangle (sections 12.2 and 14.2)
``+test=backpressure``      three quarters of the backpressure case with ``bin_ready``
``+seed=1``                 high half the time and stalls of 40 to 340 clocks, four
                            updates a kept quadrant with no delay; ``bin_ready`` is held
                            low until the back-end has drained; fails if the update
                            credits never ran out or the FIFO never filled
``+test=random +seed=2``    a 160-record slice of the random case behind its earlier
                            parameter packets, random gaps, ``bin_ready``, update rate,
                            delay and send rate, inserted control packets, clears and
                            reserved kinds, random reserved bits in every record
``+test=protocol``          the protocol model's counterexamples (section 8)
``+seed=4``
``+test=control``           view turns, update bursts to one word, updates that meet a
``+seed=3``                 clear of their view, and the drain ahead of a view control
                            packet, on triangles of the workload case (section 9)
``+test=edges``             edges case as the special run with fewer primed triangles and
                            update delays of at most 8 clocks, then one or two coarse regions
                            of every tile moved near and the case's triangles that test
                            each coarse entry sent again (section 10); fails when the case
                            files are missing
==========================  ===============================================================

7 Figures
=========

The workload run measures the rate of each view as triangles taken at
``tri_`` over a window of 1,000 clocks. The clears at the head of the case hold
the stream while the FIFO fills, so the window opens 64 clocks after the first
bin record, when the FIFO is full and stays full. From then on the triangles
taken at ``tri_`` follow the rate at which the unit sends them to the tiles.
The run fails if ``tri_valid`` falls inside the window. The lower view's count
is printed as ``view_triangles_per_kcycle``, and the window as
``workload_from_ns`` and ``workload_to_ns``. The onequad run uses the same
rule, and the idle run, which has no record, opens its window 640 clocks after
``tri_ready`` rises, where the workload's window opens.

8 Protocol counterexamples
==========================

The protocol run follows the counterexample document (Johor-ZCULL protocol
model counterexamples) at the ports. A view-0 triangle of the workload case
with a fine-eligible quadrant q stands in for the probe T1, and U0 moves the
probe's bins in quadrant q to depth 0. The seed chooses the gap G of cases 4
and 3 from 0 to 40 clocks, one value each per run.

=====  ======================================================================
case   stimulus and expected outcome
=====  ======================================================================
5      probes every three clocks with U0 among them; every record leaves at
       the latency of a probe into an idle unit, and probes behind U0's
       credit are culled
4      seven updates to quadrant q and U0 behind them, four clears G clocks
       after U0; the next probe is kept
3      three clears, seven updates of the new epoch, U0 of the epoch before
       the clears, the fourth clear G clocks after U0; the next probe is kept
2      U0 of the now current epoch sent 300 clocks after the fourth clear;
       the probe behind its credit is culled
=====  ======================================================================

Probe T2, which tests the coarse level alone, is not used, because the
back-end model sends a coarse value only as the largest of its fine entries.
Cases 4 and 3 cover one gap each per run, not every gap from 0 to 40.

9 Control run
=============

The control run takes the parameter packets, the cull enables and the two
clears at the head of the workload case, and then the phases below, each
from an idle unit.

=====================  ========================================================
phase                  stimulus and expected outcome
=====================  ========================================================
view turns             ten triangles of each view are sent while ``bin_ready``
                       is low, and 80 clocks later ``bin_ready`` goes high at
                       random in 30% of clocks. Once the first three records
                       have left, the views must take turns while both have
                       records left (Johor-ZCULL depth cull and bin unit,
                       section 8.1).
update bursts          four updates to every bin of one fine-tested word in
                       each view, each nearer than the one before, then the
                       triangle behind their credits, which must be culled
update meets a clear   a clear of view 0 to 0xFFFF. OFFSET clocks after its
                       acceptance, one old-epoch update goes to each of the
                       three other quadrants, and right behind them updates of
                       the new epoch move every bin of a probe's fine-tested
                       word to 0. OFFSET runs from 0 to 2. The probe behind
                       their credits must be culled.
control drain          in each view a clear to 0, two triangles, a control
                       packet that turns cull off, two triangles and a packet
                       that turns it on again. The two ahead are culled, the
                       two behind are not, and the first behind leaves at
                       least 24 clocks after the last ahead.
=====================  ========================================================

The first three records after the stall are not held to the turns, because
the output register and the two-entry skid buffer ahead of it take records
before the stall reaches them. A view control packet changes no stored state
in the tiles, because each triangle carries the view's cull enable from the
feeder, so a packet that did not wait for the drain would still give the
right cull bits. The drain is therefore checked by time. The first triangle
behind the packet cannot enter the tiles before the last one ahead has left
them, and a tile takes 24 clocks (Johor-ZCULL depth cull and bin unit,
section 3).

The updates of the new epoch must reach the unit after the epoch has
advanced, or they are dropped on entry while the testbench counts them as
seen. In an idle unit the clear reaches the feeder three clocks after its
acceptance and leaves it at once, which advances the epoch, and an update is
compared with the epoch one clock after ``upd_valid`` (design specification,
sections 3 and 10.4). The first new update is taken at ``upd_`` at least five
clocks after the clear, behind the three old ones, so it always meets the new
epoch. The old updates in flight keep the clear waiting for a few clocks, and
the first new update reaches the head of the queue inside that wait. The
interface gives the outcome (Johor-ZCULL interface, section 5): the update
waits and is written after the sweep.

10 Coarse regions
=================

A coarse entry is written only by an update that names it, or by a clear or
reset, which write all sixteen. The back-end model sends with every update
the largest fine value of its region, so a coarse entry falls only when all
64 fine entries under it have fallen, which random updates almost never do.
After the edges case has drained, the edges run therefore moves all 64 fine
entries of one region of every tile to one near value, so that the region's
last update lowers its coarse entry. A tile lowers the region that lets the
case's triangles test the most of its sixteen entries, and a second region
when that adds one.

A quadrant tests entry k when its depth lies beyond the near value, it covers
k and no other entry that was not lowered, and entry k is not nearer than its
depth. Such a quadrant must be kept, so a coarse write that also lands in
entry k culls it. A quadrant that covers lowered entries alone must be culled.
One triangle is sent again for every entry that a tile can test, behind the
parameter packets that it was generated with, and no update is sent in this
phase. The run prints the lowered and the tested entries of each tile. How
many entries are tested depends on the edges case.

11 Results
==========

The runs below were made by the sign-off bench check on the RTL of the
current checkout, on a machine busy with other jobs. The times are the wall
times that Verilator prints in each run's log, 9.0 s together. Built with the
plain Verilator command of section 1 and run one after another on one core of
the same machine, the twelve runs took 22.5 s together.

==========================  ======  =====  ==================================================
run                         clocks  time   result
==========================  ======  =====  ==================================================
workload                    2,196   0.6 s  pass, 333 triangles per 1,000 clocks in each view
latency                     674     0.1 s  pass, 34 clocks
idle                        1,988   0.5 s  pass
onequad                     2,277   0.7 s  pass
reset                       3,995   0.9 s  pass
clear                       4,798   1.3 s  pass
special                     3,179   0.7 s  pass
backpressure, seed 1        3,657   1.3 s  pass
random, seed 2              5,039   1.2 s  pass
protocol, seed 4            3,697   0.6 s  pass
control, seed 3             2,705   0.5 s  pass
edges                       3,239   0.6 s  pass, every tile tests all sixteen coarse entries
==========================  ======  =====  ==================================================

An earlier update distributor failed the protocol run in case 3 for G of 0 to
about 30 clocks (seeds 3 to 6) and passed for G of 34 and 35. The probe behind
the fourth clear was culled in quadrant q, so the unit had written U0, whose
epoch was stale when it arrived, once the fourth clear made that epoch current
again. The specification requires such an update to be dropped on entry
(Johor-ZCULL depth cull and bin unit, section 10.4, rule 2). The current
distributor passes the protocol run with seeds 1 to 8, which cover gaps of 0
to 37 clocks in both cases.

The reset, clear, special and backpressure runs also passed with seeds 2 to 5,
and the random run with seeds 3, 5, 7, 11 and 13. The case-file check was seen
to fail on a copy of the latency case with one bit of a bin record flipped,
and on a copy of the special case with a line removed. The control run also
passed with seeds 1, 2 and 4 to 6, and the edges run with seeds 2 to 4. The
edges run fails when its case files are missing.

Each new check of the control and edges runs was seen to fail on a copy of
the RTL with one edit, listed below with its number in the sign-off mutation
check, which it had survived before.

==========  ========================================  =======  ===================================
mutant      edit                                      run      first failure
==========  ========================================  =======  ===================================
17          output arbiter's ``last`` set to 1 at     control  view turns, two view-0 records in a
            every arrival                                      row, seventh record after the stall
20          the input stage no longer marks a view    control  control drain, the records 4 clocks
            control packet as waiting for the drain            apart in both views
93          the distributor dispatches while a clear  control  update meets a clear, probe kept
            blocks the head update                             at offsets 0 and 1
100         coarse entry 12 of tile 5 written by      edges    a tile-5 quadrant kept by the RTL
            every coarse write of its tile                     culled in the coarse regions
==========  ========================================  =======  ===================================

The results of the sign-off mutation check at both levels, and the reason for
each survivor, are given in section 14.

12 Coverage
===========

The sign-off coverage check builds the testbench with line and branch
coverage and runs the twelve runs of section 6. A module counts once,
however many instances it has, and each level must reach 90% of its lines
and 90% of its branches (both arms of every ``if`` and ``?:``, and every case
item). The tile level runs the same testbench and counts only the modules of
``zcull_tile``.

12.1 Figures
------------

The figures of both levels are listed below. The rows marked before were
measured on the RTL and testbench of an earlier commit, without the rounding
case. The rows marked coverage-1 come from run coverage-1, one sign-off
coverage run of each level on the current RTL with the rounding case and the
exclusions of section 12.3. At the top, the same run also passed the lock,
design and bench checks, with 8.2 s of simulation for the twelve runs.

=====  ==========  ==================  ==================
level  run         lines               branches
=====  ==========  ==================  ==================
top    before      921 of 925, 99.6%   361 of 368, 98.1%
top    coverage-1  951 of 951, 100%    385 of 386, 99.7%
tile   before      515 of 515, 100%    204 of 208, 98.1%
tile   coverage-1  545 of 545, 100%    228 of 228, 100%
=====  ==========  ==================  ==================

The testbench of the tile level contains the top's RTL, so it builds only
when the tile's sign-off configuration names the two macros of the top
(``fakeram_256x64``, and ``fakeregfile_64x64`` with its model in
``rtl/fakeregfile_64x64.sv``). The tile figures were measured with those two
entries added.

12.2 Rounding case
------------------

Four branches were missed at both levels. Each is an arm of a directed
operation that the other cases never reach. The rounding case
(``tests/cases/rounding``) reaches them in quadrant 0 of both views, with cull
off, and ``model/gen_cases.py`` asserts each condition from the reference
model when it writes the case.

=======================  ===============================  =========================================
module                   arm                              stimulus
=======================  ===============================  =========================================
``zcull_num_add_round``  a w' sum below 2^-126, rounded   w of (1 + 2^-15) 2^-126, of either sign,
                         to zero                          against a ramp product bound of 2^-126
                                                          (A = +0)
``zcull_num_mul_round``  a product of exactly 2^32        A and x with all-ones significands, so
                                                          both upper bounds are powers of two
``zcull_num_bin``        an exact zero sum above 2^29     Sx near 2^30, and Ox whose lower bound
                                                          is exactly -V_lo
``zcull_num_bin``        a negative sum below 2^-126,     Sx near 2^-118, and Ox one step beyond
                         rounded up                       V_hi
=======================  ===============================  =========================================

Two of the four arms show at the ports. On copies of the RTL of the last
commit, the special run failed at cycle 2,501 when the negative sum below
2^-126 gave bin -1, and at cycle 2,407 when the product of 2^32 was taken as
1.5 times its value. The other two arms change only values that are masked
later. A w' near 2^-126 gives the whole quadrant either way, and the select of
``zcull_num_bin`` gives bin 0 for a zero sum whatever its window gives. With
the rounding case, including the tile corners of section 14.2, the special
run takes 3,179 clocks.

12.3 Exclusions
---------------

The exclusions below stand in the top's sign-off configuration. The tile level
has none.

=====================  ==================  ===============================================
module                 text                reason
=====================  ==================  ===============================================
``zcull_fine_ctl``     ``default: begin``  ``state`` holds one of the six codes of
                                           ``state_t`` from reset on, and the other two
                                           codes of its three bits are never assigned
``zcull_update_dist``  ``default: begin``  ``clear_state`` holds one of the three codes of
                                           ``clear_state_t`` from reset on, and the fourth
                                           code of its two bits is never assigned
=====================  ==================  ===============================================

A scan shift can load the unused codes, but the unit must be reset after a
shift (design specification, section 9.3).

12.4 Missed branch
------------------

One branch of the top stays missed. It is the ``else`` arm of the sweep write
in ``zcull_fine_ctl`` (``if (!fine_req_valid)`` in state ``SWEEP_WRITE``), where a
fine test would meet a sweep write. It cannot be reached. A sweep runs only
after reset, or after a clear that left the feeder once its view's tiles were
empty, and the feeder sends nothing until the sweep ends (design
specification, section 8.5). It is not excluded, because an exclusion matches
by the text of a line, and the same text stands in states ``UPDATE_READ`` and
``UPDATE_WRITE``. Excluding it would also drop the reachable arms of those two
lines and the lines under them.

13 Not covered
==============

The following are not checked by this testbench.

- ``scan_out`` and scan shift, which the scan simulation covers.
- Unknown values, because Verilator has two states. The four-state reset
  simulation covers them.
- Gate-level runs, which the sign-off command makes from the same runs.
- The tile at two lanes. The block is built at one lane, and so is every
  tile of this testbench. The tile testbench of section 15 runs both.
- The coarse level is moved by updates only through primed triangles, the
  protocol probes and the coarse regions of the edges run (section 10),
  because a coarse value falls only when all 64 fine entries under it have
  fallen. Clears with low values cover the coarse test more often.
- Faults that no port can show. The survivors of the sign-off mutation check
  are listed in section 14.3 with the reason for each.

14 Mutation check
=================

The sign-off mutation check draws 30 mutants over all modules and 20 in
control logic, and must catch 26 and 14 of them. The top level draws from the
whole design. The tile level runs this same testbench with the mutants inside
``u_tile_0``, which is quadrant 0 of view 0, so only stimulus that reaches that
tile counts there. The draw is taken from the RTL as it is built, at one
lane, so code that only two lanes switch on lies outside it. Section 15
covers that code.

14.1 Results
------------

The counts of both levels in run 20's sign-off (make-signoff-3) are listed
below, with the counts of the last check ahead of the tile corners of
section 14.2 for comparison. Mutants that the check proved equivalent are
left out of each count.

=====  =======  ========  ==============  =====
level  draw     before    make-signoff-3  bar
=====  =======  ========  ==============  =====
tile   all      23 of 30  27 of 30        26
tile   control  15 of 20  15 of 20        14
top    all      28 of 30  29 of 30        26
top    control  16 of 20  18 of 20        14
=====  =======  ========  ==============  =====

14.2 Tile corners
-----------------

The rounding case ends with triangles for single faults of the tile that no
other case showed. ``model/gen_cases.py`` asserts each corner from the
reference model when it writes the case. Cull is off for all but the depth
corner, so a fault shows in the rectangle of the bin record. The range and
ramp corners are mirrored into all four quadrants of both views, and the others
stand in quadrant 0 of both views.

=============  ==============================================  ====================================
corner         stimulus                                        fault caught (special run)
=============  ==============================================  ====================================
scale bound    S_y of 2,047.98, whose fraction is all ones,    tile 17, upper bound of S_y formed
               so its upper bound is 2^11                      without the exponent step, first
                                                               failure at cycle 2,548
pixel 2^124    upper bounds of 2^100 for S_y and of the        tile 6, overflow compare against
               largest significand of 2^23 for y, so the       scale 250 instead of 254, cycle
               upper y pixel sum rounds up from just below     2,595
               2^124 to bin 32
exact w + A x  A = -(2 - 2^-15), x = 0.25 (1 - 2^-15) and w    tile 14, trailing-zero count of the
               from 600 to 1,000, so w + A x is exact after    smaller operand, cycle 2,642
               an alignment of ten places. Four triangles,
               each with y tuned so that one unit less in
               the sum moves a bin
range flag     A = 2^100, B = -2^97, scales +0, offsets 100.   tile 98, stage-6 range flag stuck
               A x of the first vertex lies beyond 2^128, B y  at 0, cycle 2,698. Top 105, stage-4
               is -2^127 and w is -1, so w' stays near 2^127   range flag held in reset, cycle
               and only the ramp product's range flag makes    2,704
               the quadrant whole
ramp above w   A = 4, so A x is two and four times w and w is  top 3, exponent difference of w + A x
               the smaller operand of w + A x                  with one bit inverted, cycle 2,757
depth 2^-16    z / w of 1.5 x 2^-16, depth 1, after a clear    tile 11, exponent 111 read as 103,
               of view 0 to 0 with cull on                     cycle 3,078, quadrant mask outside
                                                               the update window
=============  ==============================================  ====================================

The cycles are those of the first failure in the sign-off check's log of each
mutant. The reset run also gained the parameter reset of section 6, which
checks the reset values of the parameter registers through results. It
catches no fault of the draw, for the reason given for tile mutant 18 below.

14.3 Survivors
--------------

The survivors of both levels in make-signoff-3 are listed below, by their
number in that draw, with the reason that no run catches them. The sign-off
check could not prove any of them equivalent within its time limit.

=====  ====  ===============================  =============================================
level  no.   edit                             why no port shows it
=====  ====  ===============================  =============================================
tile   8     bit 7 of row 8 of the low        the bit is a constant 1, so the error term is
             Newton error tree inverted       128 lower for every divisor. The estimate then
                                              moves by less than the one unit that the
                                              remainder step corrects, and the generator
                                              asserts over all 32,768 divisor significands,
                                              on its bit-level model of the reciprocal, that
                                              no quotient changes
tile   30    bit 3 of the third row of        the bit is 1 for every divisor, so the error
             level 3, group 0 of the same     term is 8 lower, which the same assertion
             tree held at 0                   covers
tile   18    lower x offset without its       the parameter gate also opens in reset, and
             reset                            from the third clock of every reset the trunk
                                              broadcasts zero data. A zero parameter
                                              converts to exactly the reset values, and a
                                              tile reset lasts at least eight clocks
tile   94    tile busy without the vertex     in every clock with a sequence flop set, the
             sequence flops                   lane's first valid flop is set as well, so
                                              the root gate enable is unchanged
tile   96    update edge valid high in every  the coarse level then rewrites the last
             clock out of reset               written entry with the value it already
                                              holds. After a reset the start-up sweep writes
                                              0xFFFF into all sixteen entries before
                                              ``tri_ready`` rises, which also undoes a stale
                                              write right after the reset
tile   99    bound stage busy in every clock  the tile's root clock gate then opens in
                                              every clock. Its real enable is the OR of
                                              every kind of work in flight (valid edges,
                                              vertex sequence, lanes, bound and result
                                              stages), so an extra edge moves only data
                                              whose valid bits are low. This reason is
                                              argued from the RTL and not proved
tile   102   lane input valid in every clock  the bound starts a triangle at the vertex
                                              tagged first, and the three vertices of a
                                              triangle enter in consecutive clocks, so an
                                              extra vertex never falls inside a triangle
tile   103   stage-15 range flag without its  the flag is read only with the stage's valid
             reset                            bit, and the stage loads a new flag in every
                                              clock in which that bit is set
top    2     tile 5, bin of the lower x       the count feeds only the result exponent,
             pixel sum, bit 9 taken as the    and it changes only when the leading one
             leading one                      lies below bit 9. Such a sum is more than 2^9
                                              below its larger operand, so neither design
                                              reaches the range limit. The tiny flag is
                                              read only when a negative sum is rounded
                                              toward zero, which a lower bound never is
top    102   tile 3, lane stage 6 gate        the stage loads every clock. In a clock
             enable always on                 without a vertex it loads the values that
                                              stage 5 still holds, and stage 7 takes stage
                                              6 only in the clock after a vertex, when both
                                              designs hold the same vertex
top    110   view 0 trunk, second stage       the stage loads every band clock outside
             gate enable with the reset       reset and none in reset. The first stage
             inverted                         changes only when a packet loads it, and both
                                              designs copy it in the next clock. The missed
                                              reset leaves ``bc_cull_enable`` stale only
                                              until the first packet, and a tile samples it
                                              only with a triangle or parameter valid
=====  ====  ===============================  =============================================

15 Tile testbench
=================

``tb/zcull_tile_tb.sv`` drives one ``zcull_tile`` at its ports (Johor-ZCULL
interface, section 8) and compares every output with the reference model. It
is built twice, with ``LANES`` = 1, the block's setting, and with ``LANES`` =
2, which no run of the top-level testbench reaches. It is the project's own
test and runs outside the sign-off command, whose testbench may not override
a parameter. Icarus builds it from the tile's RTL and the clock gate model of
the four-state check. It counts the lines of each case file by the unknown
words that follow them, so it needs a four-state simulator. A Verilator
build with those counts taken out reported mismatches on the unchanged RTL
at both lane counts, results and fine requests a clock or more out of step
with the case, and the cause was not traced, so the bench is run under
Icarus only. ``make
tile-bench`` runs both settings, and CI runs it together with ``make
tile-bench-bad``.

15.1 Cases
----------

``model/gen_cases.py`` writes one case for each setting into
``tests/cases``: the events with their cycles (``.stim.hex``), the expected
result of each triangle (``.exp.hex``), a fine table of 256 words
(``.fine.hex``) and the counts (``.len.hex``). Vertices and parameters are
converted to the internal format by the model. The expected results come from
the model run in cycle order, where a triangle sees every coarse write up to
its last seen cycle and a reset sets the entries to 0xFFFF and the
parameters to +0. The two cases are listed below.

==========  =====  ======  =========  ====  =============  ======  ======
case        lanes  events  triangles  kept  fine requests  coarse  cycles
                                                           writes
==========  =====  ======  =========  ====  =============  ======  ======
tile_one    1      725     469        325   94             236     3,591
tile_two    2      700     469        342   103            211     3,101
==========  =====  ======  =========  ====  =============  ======  ======

Each case holds lens, quarter and wild parameter sets, one with a NaN scale,
and triangles within one fine word, within a quadrant, across the lens,
behind the eye and with a non-finite component, and five of the rounding
corners of section 14.2 (all but the exact sum w + A x), each triangle sent
three times with its vertices rotated. About
half of the broadcasts follow the one before at the minimum spacing (three
clocks at one lane, two at two). Parameters and resets come only once the
last triangle has left the tile, 25 clocks after its ``bc_tri_valid``,
because a parameter load changes the parameters under triangles still in the
lanes. The feeder keeps the same rule for the top's stream (Johor-ZCULL
interface, section 5).

Three kinds of event are placed on purpose. A coarse write that culls a
triangle lands in the last cycle that the triangle sees (17 clocks after its
``bc_tri_valid`` at one lane, 16 at two) or in the first that it does not.
Pairs of triangles at the minimum spacing have vertex 1 of the second alone
beyond the other two in one bound (lower or upper x, lower or upper y) or
in the nearest depth, behind a first triangle placed at the others' centre.
A reset of eight clocks in mid-run drops a triangle, parameters and coarse
writes sent during it, and the clock after it takes both a triangle and a
coarse write. The generator asserts that at least 8 edge writes each way
decide their triangle's result, and that at least 4 pairs of each bound
would give another result if vertex 1 were left out of the merge.

15.2 Checks
-----------

Data inputs carry noise in every clock without their valid, and
``fine_rsp_data`` carries noise in every clock but the third after a
request, where it holds the fine table's word at ``fine_req_addr``. The
outputs are read at the falling edge from the second clock of the first
reset on, and checked as listed below.

====================  ======================================================
output                check
====================  ======================================================
``res_valid``         high exactly 24 clocks after each ``bc_tri_valid``
                      and low in every other clock
``res_wake``          high exactly in the clock before each ``res_valid``
``res_keep``          the model's result, and low without ``res_valid``
``res_rect``          the model's clamped rectangle when kept, else zero, and
                      zero without ``res_valid``
``fine_req_valid``    high exactly 19 clocks after the ``bc_tri_valid`` of
                      each triangle with a fine test (18 at two lanes) and
                      low otherwise
``fine_req_addr``     the model's word address while ``fine_req_valid`` is
                      high
====================  ======================================================

A run also fails on a missing, short or long case file, a case written for
the other setting, an event out of order or closer than the rules above, a
count of results or fine requests other than the case's, or the watchdog.
The last line is ``TILE BENCH PASS`` or ``TILE BENCH FAIL``.

15.3 Bad input
--------------

``make tile-bench-bad`` copies the tile's RTL, removes the second lane's
lower y bin from the first merge of a triangle in ``zcull_tile_bound``, and
runs the two-lane case on the copy, which must end in ``TILE BENCH FAIL``
after a result mismatch. It makes two copies with
``tests/cases/tile_lane_cut.py``. In the first the assignment becomes an
empty statement, so the running bound holds an unknown value and the results
show it. In the second the merge takes the empty bound's lower y bin instead,
a known value, as a two-state simulator would show a lost lane. Both fail
on the two-lane case: the first from triangle 0 on, the second first at
triangle 5 (``res_rect`` 0x8c129 against 0x8bd29).
