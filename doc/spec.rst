.. ============================================================================
.. spec.rst
.. Johor-ZCULL design specification
.. ============================================================================

==========================================
Johor-ZCULL depth cull and bin unit
==========================================

1 Design
========

Johor-ZCULL culls and bins the triangles of a lens-matched XR renderer ahead of
the binner. Each eye (view) is split at the clip-space axes into four
quadrants. Each quadrant has its own w ramp, its own viewport and its own
far-depth buffer of 32 x 32 bins of 32 x 32 pixels. A triangle is broadcast to
the four tiles of its view. Each tile that the triangle reaches projects its
three vertices with the quadrant's scaled w, bounds the footprint in bins and
tests the nearest depth against a 16-entry coarse far-depth level held in
flops. When the footprint lies within one SRAM word, the tile also tests it
against the quadrant's 1,024-entry fine level at the top. A merger for each
view restores input order and sends one bin record a triangle. The depth
back-end keeps both levels current through a credit-based update port.

The block is built as eight copies of the tile partition ``zcull_tile`` under
the top level ``zcull``, with fifteen SRAM macros at the top. The clock ``clk``
runs at 1.0 GHz. There is one clock and no crossing.

The port-level behaviour is given in the interface document (Johor-ZCULL
interface, all sections). The Python reference model (``model/zcull_model.py``)
is the executable form of sections 4 to 6.

2 Units
=======

The units, their level and their planned size are listed below.

================================  =====  ===================  ==========
unit                              level  place                cells
================================  =====  ===================  ==========
input register, triangle FIFO     top    north band, centre   1,500
feeder                            top    north band, centre   2,500
broadcast trunk                   top    north band           1,500
fine controller (one a quadrant)  top    south band           8 x 450
update distributor                top    south band           1,200
two mergers and output arbiter    top    south band, centre   4,500
tile                              tile   tile row             28,000 each
================================  =====  ===================  ==========

Tile t serves view t / 4 and quadrant t mod 4. Quadrant q has bit 0 set for
the negative x side and bit 1 set for the negative y side, so quadrant 0 is
(+x, +y), 1 is (-x, +y), 2 is (+x, -y) and 3 is (-x, -y).

3 Pipeline and latency
======================

The uncontended path from acceptance at ``tri_`` to ``bin_valid`` is budgeted
below. The bound is 40 clocks.

=====================================  ======
step                                   clocks
=====================================  ======
north port register                    1
FIFO write and read                    2
feeder conversion and sign test        1
broadcast stages                       2
tile, input to result port             24
result gather to the merger            2
join and view arbitration              2
output register                        1
total                                  35
=====================================  ======

The tile is a fixed-latency pipeline with no stall. A triangle presented on
the tile's broadcast input in cycle n gives its result on the tile's result
port in cycle n + 24 (``TILE_LATENCY``), whether or not it takes a fine test.

At one vertex lane (``LANES`` = 1) the tile takes its three vertices one a
clock, so a view accepts a triangle every three clocks. At two lanes it takes
one every two clocks. The block is built with one lane (``LANES`` = 1). The feeder keeps that interval between any two packets
that it sends to one view, configuration packets included.

The FIFO reads its head entry again every clock until the feeder takes it, so
a record needs no head register and the FIFO adds two clocks.

4 Number format and conversion
==============================

4.1 Internal format
-------------------

Inside the unit a number is 24 bits wide: a sign, an 8-bit exponent with a
bias of 127 and a 15-bit fraction, so the significand is 16 bits with the
leading one hidden. The representable set R holds zero and the normal values
(-1)^s x 1.f x 2^(e - 127) for e from 1 to 254. An exponent of 0 is zero,
whatever the fraction. There are no denormals, infinities or NaNs inside.

4.2 Conversion at the feeder
----------------------------

Each FP32 component of a vertex and each FP32 parameter is converted by
truncation. The sign is kept, the exponent is kept, and the fraction keeps its
top 15 bits. An FP32 exponent of 0 (zero or denormal) gives zero with the sign
kept. An FP32 exponent of 255 (infinity or NaN) sets the non-finite flag of the
triangle, or of the quadrant's parameters, and the converted value is then not
used.

Because the conversion truncates, the exact input lies within one unit in the
last place of the converted magnitude m, on the side away from zero. The tile
therefore treats each converted value as the closed interval

- [m, up(m)] when the sign is 0,
- [-up(m), -m] when the sign is 1,

where up(m) is the next magnitude in R above m, up(0) is 2^-126, and up of
the largest magnitude in R is exactly 2^128. This holds
for every operand, parameters included, from the ramp onward.

4.3 Directed operations
-----------------------

Every operation of the tile computes the exact result of its operands and
rounds it onto R in a stated direction. Down means toward minus infinity and up
means toward plus infinity. A result whose rounded magnitude would not fit in
R (exponent above 254) sets the vertex's range flag. A result between zero and
2^-126 rounds to zero or to plus or minus 2^-126 as the direction says. An
exact zero sum is +0.

The operations are

- mul_dn(a, b) and mul_up(a, b): product of two magnitudes, rounded down or up,
- add_dn(a, b) and add_up(a, b): signed sum, rounded down or up,
- rcp_dn(a) and rcp_up(a): reciprocal of a positive value, rounded down or up.

4.4 Interval products
---------------------

Both interval operands of every product have a fixed sign, because each comes
from one converted value or from a product of such. For operands with signs
s_a and s_b and magnitude intervals [a_lo, a_hi] and [b_lo, b_hi], the
product's magnitude interval is [mul_dn(a_lo, b_lo), mul_up(a_hi, b_hi)] and its
sign is s_a xor s_b. The signed interval follows from the sign as in 4.2.

5 Vertex datapath
=================

5.1 Scaled w
------------

The tile holds the quadrant's ramp A and B and its viewport scale and offset
(Sx, Ox, Sy, Oy). For each vertex (x, y, z, w) it forms, with intervals as in 4.2
and 4.4,

- P = A x and Q = B y as signed intervals [P_lo, P_hi] and [Q_lo, Q_hi],
- w'_lo = add_dn(add_dn(w_lo, P_lo), Q_lo),
- w'_hi = add_up(add_up(w_hi, P_hi), Q_hi).

A single rounded w' is not safe here, because A x + B y can cancel w. A vertex
with w'_lo at or below zero sets the vertex's whole flag.

5.2 Reciprocal and projection
-----------------------------

When w'_lo is above zero, r_lo = rcp_dn(w'_hi) and r_hi = rcp_up(w'_lo). For the
x and y components, with magnitude interval [c_lo, c_hi] and sign s_c, the
projected magnitude interval is [mul_dn(c_lo, r_lo), mul_up(c_hi, r_hi)] with
sign s_c.

Depth carries only its low bound. For z with magnitude interval [z_lo, z_hi], d
is mul_dn(z_lo, r_lo) when the sign of z is 0, and the negative value
-mul_up(z_hi, r_hi) when it is 1.

5.3 Viewport and bins
---------------------

The projected x interval is multiplied by Sx as in 4.4, giving [V_lo, V_hi], and
the pixel interval is [add_dn(V_lo, Ox_lo), add_up(V_hi, Ox_hi)]. y is treated
the same way with Sy and Oy. The viewport of a quadrant covers pixels 0 to
1,023 in x and y. A pixel bound p gives the bin floor(p / 32), saturated to the
range -1 to 32. The low pixel bound gives the vertex's low bin and the high
bound its high bin.

5.4 Depth
---------

The vertex depth is floor(d x 65535), clamped to 0 to 65535. A negative d gives
0. Rounding is toward the eye throughout, so the depth that is tested is never
farther than the exact one.

6 Footprint and cull rule
=========================

6.1 Reach
---------

The feeder finds the quadrants that a triangle reaches from the vertex sign
bits after conversion (+0 counts as positive and -0 as negative). Quadrant q
is reached when some vertex has the x sign of q's x side and some vertex has
the y sign of q's y side. A triangle with the non-finite flag reaches all four
quadrants. A tile that the triangle does not reach receives nothing.

6.2 Rectangle
-------------

In a reached quadrant the tile's whole flag is the OR of the triangle's
non-finite flag, the quadrant parameters' non-finite flag, and every vertex's
whole and range flags. A whole quadrant gives the rectangle x 0 to 31, y 0 to
31, and is never culled.

Otherwise the unclamped rectangle is x0 = the least low bin, x1 = the greatest
high bin, and y0 and y1 the same in y. The quadrant is empty when x0 is above
31, x1 is below 0, y0 is above 31 or y1 is below 0. Emptiness is tested before
the clamp. A quadrant that is not empty is clamped to 0 to 31 on both axes.
The nearest depth is the least of the three vertex depths.

6.3 Coarse test
---------------

The coarse level holds 16 entries of 16 bits in each tile. Entry {cy, cx} covers
bins x from 8 cx to 8 cx + 7 and y from 8 cy to 8 cy + 7, so its index is
{y[4:3], x[4:3]}. The coarse test culls when the nearest depth is greater than
every entry that the clamped rectangle covers.

6.4 Fine test
-------------

The fine level of a quadrant is one 256 x 64 macro at the top. A word holds
2 x 2 bins. The word address is {y[4:1], x[4:1]} and the entry within the word
is {y[0], x[0]}, at bits 16 e + 15 to 16 e. A fine test is requested when cull
is enabled for the view, the quadrant is neither whole nor empty, and the
clamped rectangle lies within one word (x0[4:1] = x1[4:1] and y0[4:1] =
y1[4:1]). It culls when the nearest depth is greater than every covered entry
of the word.

6.5 Result
----------

A reached quadrant is culled when cull is enabled for the view, it is not
whole, and the coarse test or the fine test culls. A quadrant is kept when it
is reached, not empty and not culled. The bin record's mask holds the kept
quadrants, and each kept quadrant's rectangle. A quadrant that is not kept has
an all-zero rectangle. The record is a cull, with its cull bit set, when the
mask is zero.

Configuration packets, clears and reserved kinds give no bin record.

7 Memories
==========

The memories are listed below. Both macros are kit macros of ASAP7 with
typical-only Liberty.

=====================  ==================  =====  ==================================
memory                 macro               count  organisation
=====================  ==================  =====  ==================================
triangle FIFO          fakeregfile_64x64   7      64 entries of 448 bits, 416 used
fine far depth         fakeram_256x64      8      one a quadrant, word = 2 x 2 bins
coarse far depth       flops in each tile  16     16 bits each
=====================  ==================  =====  ==================================

The shipped behavioural model of the fakeregfile has the ports of the
single-port fakeram, so the project models it in ``rtl/fakeregfile_64x64.sv``
from its LEF and Liberty. The shipped fakeram model ORs written data into the
old word, which the macro does not do, so simulations use a copy of it with a
plain write.

8 Ordering and flow control
===========================

8.1 Triangles
-------------

The FIFO keeps stream order across both views. The feeder sends a triangle of
view v only when v holds one of its eleven merger credits (``VIEW_CREDITS``)
and the interval of section 3 has passed since v's last triangle. The credit
comes back when the merger joins v's record. The credits cover the round trip
from dispatch to the join and back to the feeder, 31 clocks, divided by the
triangle interval of 3 and rounded up. Each tile's result queue and each
view's tag queue holds eleven entries, so backpressure on ``bin_ready`` never
stops a tile. While both mergers hold a record, the output arbiter takes one
record of each view in turn, except that the first record taken after the
other merger fills may be of the view taken last: the grant is registered a
clock ahead and stays with the view just taken while the other merger is
empty. Order within each view is kept.

A triangle at the FIFO head waits for its own view's interval and stops the
triangles behind it, so the rate of a triangle every three clocks a view
(333 triangles per kcycle) holds for a stream that alternates views, and a
stream in random view order gives about 230 triangles per kcycle a view.

A configuration packet or a depth clear waits at the feeder until every
triangle of its view has left the tiles, and everything behind it in the FIFO
waits too. The mergers and the bins port are not waited for.

8.2 Fine port
-------------

Each fine controller has one macro port. A fine test read has fixed priority,
so its round trip is exactly four clocks. An update's read and its write each
take a free port cycle. One update is in flight a macro, so two updates to one
word never overlap. A fine read and an update's write in the same word can meet
in any order (section 8.4).

8.3 Depth updates
-----------------

The depth back-end holds eight credits (``UPDATE_CREDITS``). It sends an update
only while it holds one. The distributor queues updates in eight entries,
dispatches them in order to the fine controller of their quadrant, and returns
credits in acceptance order. An update writes the fine entry and the coarse
entry that it names. Its credit is returned once both writes are done, so an
agent that waits for all its credits sees every value it sent.

An update whose epoch differs from the current epoch of its view is dropped
and its credit is still returned.

8.4 Update window
-----------------

Within one epoch the depth back-end only moves a far depth nearer, so a test
that sees an older value culls less and is still correct. For a triangle T:

- an update whose credit was returned before T was accepted is seen by T,
- an update accepted after T's bin record has left is never seen by T,
- an update in between may be seen or not, at each level independently.

8.5 Clear and epoch
-------------------

A depth clear of view v waits as in 8.1. It then advances v's 2-bit epoch,
stops the dispatch of v's updates, lets the updates in flight finish, writes
the clear value into the coarse level of v's four tiles and sweeps v's four
macros in 256 clocks. Triangles behind the clear are sent once the sweep ends.
Updates of the other view behind a waiting update of v wait in the queue.

The epoch is 2 bits, so it repeats after four clears. The agent that sends
clears must not send a clear that brings a view back to epoch e while the depth
back-end still holds or may still send an update of epoch e for that view. An
update sent in breach of this rule is written over the cleared levels. The
unit cannot detect the breach, because it does not know how many updates a
bin record produces.

8.6 Configuration
-----------------

A parameter packet loads the six parameters of one quadrant into its tile. A
view control packet sets the view's cull enable. Both take effect for every
triangle behind them. After reset cull is disabled in both views and every
parameter is +0.

9 Clock, reset, scan and modes
==============================

9.1 Clock and gating
--------------------

There is one clock, ``clk``. Every register group with a load enable sits
behind an integrated clock gate (ICGx1). Each tile has a root gate that stops
its tree when it holds no work, and the top's bands gate their trees when the
FIFO, the trunk and the update queue are empty. The reset is synchronous, so
every gate's enable, root gates included, is ORed with the local copy of the
reset. At least 90% of flops sit behind a clock gate.

9.2 Reset
---------

``rst_n`` is active low and synchronous. It is registered at its pin and
pipelined to the bands and tiles, and it must be held low for at least eight
clocks (``RESET_MIN_CYCLES``), which covers the pin register, two pipeline
stages, the tile's own register and every gated tree. Reset sets every coarse
entry to 0xFFFF, both epochs to zero, cull enable off and every parameter to
+0, and empties every queue and pipeline.

After the reset ends, the unit sweeps both views' macros with 0xFFFF. During
that time ``tri_ready`` is low and no credit is returned. Then ``tri_ready``
rises and the eight update credits are returned, one a clock. The depth
back-end must be reset with the unit.

9.3 Scan and modes
------------------

Scan is full scan with SDFH flops, whose only output is QN, so the chains
invert. The top has sixteen chains, each a top segment followed by one of the
two chains of one tile. ``scan_en`` is not registered, because it must switch
every SE pin and clock gate test enable in the same cycle. The top's
``scan_out`` pins are the tile chains' outputs ANDed with ``scan_en``, so they
are low in functional mode. In the same way each tile's ``scan_in`` pin is
driven through an AND with ``scan_en``, so the tile pins stay low in
functional mode. The layout's stitch moves the data input of that gate from
the top's ``scan_in`` port to the end of the chain's top segment. The chains of tiles 5 to 7 end 540 to 750 um from
the west edge, and that hop is then timed only in shift mode, where 40% of
the 10 ns period serves it. The unit must be reset after a shift.

The two modes are timed as below. In shift mode ``scan_en`` is high, but it
is not held by case analysis, because a clock gate whose test enable is a
constant passes no clock edge in the timer and leaves the registers behind
it untimed. It is timed as a data input instead, with the mode's port
budget, to every SE pin and clock gate test enable. At the top it is
distributed by a buffer tree built by location at placement.

=====  =========  ==================================================
mode   period     ``scan_en``
=====  =========  ==================================================
func   1.0 ns     held at 0 by case analysis
shift  10.0 ns    data input, 40% of the period outside the block
=====  =========  ==================================================

10 Protocol model results
=========================

The update, fine test and clear protocol is checked by two Murphi models in
``model/protocol``. ``make model`` translates each model with rumur, compiles
the verifier with ``cc -O2 -mcx16``, runs it on two threads with a limit of
five minutes, and fails on an error, a stuck state, a missing result line or a
time-out. It then applies every edit listed in ``mutants.tsv``. Each edit
breaks the design or its environment, and the run passes only if the check
aimed at it reports the fault, so every check is seen to fail once. Two edits
also delete the sweep check of the fine test, and one limits the model to a
single clear, because a neighbouring check would otherwise report the same
fault first.

10.1 Message model
------------------

``messages.m`` holds one view: the clipper and feeder, the tiles' coarse and
fine tests, the bins port, the depth back-end, the update distributor with its
queue, credits, epoch filter and clear handshake, the fine controllers and the
tiles' coarse writes. Each message is a variable that its receiver consumes in
a rule of its own, in any order with the other rules, and a message that the
receiver's state does not expect stops the check. A stored depth is
represented by the number of clears that preceded its write, which is not
reduced to 2 bits, so a value from before a clear stays distinct after the
epoch wraps. The constant ``EPOCH_RULE`` makes the agent keep the clear and
epoch rule of the interface, and ``ARRIVAL_FILTER`` and ``CLEAR_END_FILTER``
select the epoch comparisons of rule 2 in section 10.4. All three are true in
the main run, and each is turned off by one of the edits.

The sizes are cut down as listed below.

==================================  ==========  ======
quantity                            unit        model
==================================  ==========  ======
views                               2           1
update credits and queue entries    8           2
merger credits of the view          11          2
bins, one in each of two quadrants  4 x 1,024   2
clears                              unbounded   5
epoch                               2 bits      2 bits
==================================  ==========  ======

The model checks the properties below.

===========================================  ==================================
check                                        condition
===========================================  ==================================
credits are conserved                        the back-end's credits, the queue
                                             entries, the credits being
                                             returned and those still owed
                                             after the start-up sweep add up
                                             to the total in every state
stale update written                         at each macro write and coarse
                                             write, the update belongs to the
                                             last clear that wrote the levels
no value older than the last clear           outside a clear's own writes,
                                             every fine and coarse entry holds
                                             the last clear's value or a later
                                             update
test sees a value from another clear         each coarse and fine test reads a
                                             value of its triangle's own epoch
credit returned before both writes           a credit leaves only after the
                                             macro write and the coarse write
                                             have both happened
written in acceptance order                  two updates to one bin are written
                                             in acceptance order at both levels
unexpected message                           clear done without a clear, clear
                                             start during a clear, fine
                                             acknowledge without an update,
                                             update to a busy controller, fine
                                             test while a sweep is pending or
                                             running
deadlock and drain                           no reachable state without an
                                             enabled rule, as described below
===========================================  ==================================

In any state the environment may stop for good. After that no triangle, clear
or update is offered, and ``bin_ready`` stays low. No rule can then create
work, so every path comes to an end, and the stuck-state check requires each
end to be quiescent, with no clear running, no triangle in the tiles and every
credit back at the back-end. This shows that a clear always finishes, and that
the update path drains while the bins port is stalled, so it never waits on
that port. The update window of section 8.4 follows from the credit, order and
epoch checks and is not checked separately.

The model leaves out the following.

- The second view. It shares the FIFO and the update queue, but a clear waits
  only for its own view's tiles and updates in flight, so the other view can
  delay a clear and never stop it. The wait of the other view's updates behind
  a waiting update of the clearing view is not checked.
- Configuration packets, triangles without a fine test, and depth values
  within an epoch. The order of those values is covered by the order and
  credit checks.
- Time. The model is untimed, so it also admits orders that the fixed
  latencies exclude. The path from ``upd_valid`` into the queue is one step,
  because it takes one clock and no clear can pass it, and the sweep and the
  coarse clear are each one step on all quadrants at once.
- Reset in mid-traffic. The depth back-end is reset with the unit, so a reset
  leads back to the model's start state, which holds the start-up sweep.

10.2 Fine port model
--------------------

``fine_port.m`` follows one fine controller and its macro clock by clock, one
rule firing at each rising edge. The tile, the distributor and the clear
handshake form its environment and keep their own rules. The tile sends at
most one fine test every three clocks and none from reset to the end of the
start-up sweep or during a sweep. The distributor hands over one update at a
time. A clear's sweep starts only when the tile has no fine test outstanding
and no update is in flight. Reset may come in any clock. The macro has three
words of two entries (256 of four in the unit), so a sweep takes three clocks.

The model checks the properties below.

===========================================  ==================================
check                                        condition
===========================================  ==================================
fine test did not get the port               the fine test read holds the port
                                             in the clock after
                                             ``fine_req_valid``
fine response four clocks after request      ``fine_rsp_data`` holds, at the
                                             tile input and exactly three
                                             clocks after ``fine_req_valid``,
                                             the word as read in the port
                                             cycle, and no response appears at
                                             any other time
no update lost                               outside a sweep, every entry other
                                             than that of the update in flight
                                             holds the last value sent to it or
                                             the sweep value
update held past its bound                   an update's write comes at most
                                             five clocks after its hand-over
fine test during a sweep                     unexpected input
update in flight during a sweep              unexpected input
===========================================  ==================================

Two updates never overlap on one word, because a new update is taken only
with the update register empty. The edit that takes one during the previous
write loses a value. The model leaves out the other controllers, which share
nothing with this one, the coarse level and the reset pipeline. One reset
clock clears every register of the model, and the minimum of eight clocks in
section 9.2 covers the pipelined copies of the reset.

10.3 Results
------------

The results of ``make model`` on two threads are listed below.

=========  =========  ===========  =====  =====================================
model      states     rules fired  time   result
=========  =========  ===========  =====  =====================================
messages   7,488,558  42,626,363   62 s   no error, no stuck state
fine_port  363,864    1,568,265    14 s   no error
25 edits   \-         \-           21 s   each reported by the check it targets
=========  =========  ===========  =====  =====================================

The times are those of the verifiers, and the message model has taken up to
73 s on a loaded machine. With translation and compilation the whole target
takes about three minutes. The verdicts of the runner script itself (a
time-out, an edit that matches nothing, a missing or different error, an error
where none is expected and a failed translation) were each seen to fail once
on a run made for that purpose.

Three runs outside ``make model`` measured the bound of section 10.2 at other
fine test rates. At one fine test every two clocks (two lanes) the bound is
also five clocks, and a bound of four fails. With a fine test in every clock
an update can wait without limit, which the triangle interval excludes.

10.4 Rules set by the models
----------------------------

The models needed the rules below, which the earlier sections leave open.
They are part of this specification.

1. The view's epoch advances when the clear leaves the feeder.
2. An update of view v is compared with v's epoch as it enters the queue, and
   again after every later epoch advance of v before the next one. It is
   dropped at the first comparison that fails. Under the rule of the interface
   (Johor-ZCULL interface, section 7) the 2-bit compare is then exact. The
   model compares on entry, at dispatch and, for every queued update of the
   view, at the end of each clear. Marking every queued update of the view as
   stale when its clear starts meets the rule as well. With the comparison at
   dispatch alone, the model writes a stale update after a fourth clear while
   the interface rule is kept (section 10.5, cases 3 and 4).
3. An update keeps its queue entry from acceptance until its credit is
   returned, whether it was written or dropped, and credits leave from the
   oldest entry.
4. The oldest waiting update is dropped or dispatched, and no update passes
   it. It waits while its quadrant has an update in flight, which lasts until
   both the macro write and the coarse write of that update are done.
5. A clear first waits until no update of its view is in flight. It then sends
   the coarse clear on the ``cu_`` ports, behind any earlier update write, and
   the sweep command to the view's four controllers. It ends when both are
   done, and only then are the triangles behind it sent.
6. A sweep command reaches a controller only when no update is in flight there
   and its tile has no fine test outstanding. Nothing else uses the port during
   the sweep, so the sweep takes exactly 256 clocks.
7. After reset the depth back-end may spend its first credit while the others
   are still being returned.
8. The window of section 8.4 applies to updates of the triangle's own epoch.
   An update of an earlier epoch is never seen by a triangle behind the clear.
9. The port cycle of a fine test is the clock after ``fine_req_valid``, and the
   word read is registered once before it drives ``fine_rsp_data``.
10. The port goes first to a fine test, then to an update's read and then to
    an update's write. The sweep never meets either (rule 6). The port is idle
    in every reset clock, and the start-up sweep begins in the clock after
    reset ends.
11. An update's read data is captured in the clock after its read, because the
    next read changes the macro output. The merged word is written in a later
    free port cycle, and there is no bypass.
12. A controller takes a new update only when its update register is empty, so
    the next read of a word comes after the previous write to it.
13. With at most one fine test every two or three clocks, a fine test delays an
    update's read by at most one clock and its write by at most one clock.
    In the model, where the read can take the first clock after hand-over, the
    write comes at most five clocks after hand-over.

10.5 Counterexamples
--------------------

The counterexamples found are listed below. Each is written up as a testbench
case in the counterexample document (Johor-ZCULL protocol model
counterexamples), under the section number given as its case.

====  ===============================  ================================  ===========================
case  model and setting                fault                             outcome
====  ===============================  ================================  ===========================
2     messages, EPOCH_RULE false       an update held through four       written, as the interface
                                       clears is written over the        states for a breach of its
                                       cleared levels                    rule
3     messages, ARRIVAL_FILTER false   an update accepted between the    dropped on entry (rule 2)
                                       third and fourth clear waits
                                       and is written after the fourth
4     messages, CLEAR_END_FILTER       an update queued before the       dropped at the end of the
      false                            first clear waits through four    first clear (rule 2)
                                       clears and is written after them
5     fine_port, UPDATE_CYCLES 4       an update held for five clocks    bound of five clocks
                                       by two fine tests                 (rule 13)
====  ===============================  ================================  ===========================
