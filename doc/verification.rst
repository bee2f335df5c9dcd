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
packets are always sent as the case orders them.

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
                            cull off, then with cull on
``+test=clear``             first 230 records of the clear case (seven clears, parameter
                            and control changes), updates delayed up to 80 clocks so that
                            old-epoch updates arrive after each clear, then four clears of
                            view 0 in a row behind held updates, the fourth held by the
                            epoch rule, and old-epoch updates of depth 0 on the bins of
                            later triangles
``+test=special``           special case (non-finite values, zeros of both signs,
                            denormals, axis cases, reserved kinds, triangles before any
                            parameter packet) with gaps, random ``bin_ready``, primed
                            triangles and live updates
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

9 Results
=========

The runs below were made on the RTL of the current checkout, one after
another, on a machine busy with other jobs. Together they took 28.3 s.

==========================  ======  =====  ==================================================
run                         clocks  time   result
==========================  ======  =====  ==================================================
workload                    2,196   2.8 s  pass, 333 triangles per 1,000 clocks in each view
latency                     674     0.6 s  pass, 34 clocks
idle                        1,988   1.3 s  pass
onequad                     2,277   2.2 s  pass
reset                       3,384   2.8 s  pass
clear                       4,798   5.1 s  pass
special                     2,448   2.3 s  pass
backpressure, seed 1        3,657   4.9 s  pass
random, seed 2              5,039   3.4 s  pass
protocol, seed 4            3,697   2.9 s  pass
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
and on a copy of the special case with a line removed.

10 Not covered
==============

The following are not checked by this testbench.

- ``scan_out`` and scan shift, which the scan simulation covers.
- Unknown values, because Verilator has two states. The four-state reset
  simulation covers them.
- Gate-level runs, which the sign-off command makes from the same runs.
- The coarse level is moved by updates only through primed triangles and the
  protocol probes, because a coarse value falls only when all 64 fine entries
  under it have fallen. Clears with low values cover the coarse test more
  often.
