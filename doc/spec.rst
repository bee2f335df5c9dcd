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
FIFO write and read                    3
feeder conversion and sign test        1
broadcast stages                       2
tile, input to result port             24
result gather to the merger            2
join and view arbitration              2
output register                        1
total                                  36
=====================================  ======

The tile is a fixed-latency pipeline with no stall. A triangle presented on
the tile's broadcast input in cycle n gives its result on the tile's result
port in cycle n + 24 (``TILE_LATENCY``), whether or not it takes a fine test.

At one vertex lane (``LANES`` = 1) the tile takes its three vertices one a
clock, so a view accepts a triangle every three clocks. At two lanes it takes
one every two clocks. The feeder keeps that interval for each view.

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

where up(m) is the next magnitude in R above m, and up(0) is 2^-126. This holds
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
view v only when v holds one of its ten merger credits (``VIEW_CREDITS``) and
the interval of section 3 has passed since v's last triangle. The credit comes
back when the merger sends v's record on to the output arbiter. With credits
of ten, each tile's result queue and each view's tag queue holds ten entries,
so backpressure on ``bin_ready`` never stops a tile.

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
every SE pin and clock gate test enable in the same cycle. The unit must be
reset after a shift.

=====  =========  ========================================
mode   period     case analysis
=====  =========  ========================================
func   1.0 ns     ``scan_en`` = 0
shift  10.0 ns    ``scan_en`` = 1
=====  =========  ========================================
