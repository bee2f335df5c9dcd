.. ============================================================================
.. model.rst
.. Reference model, property test and test cases
.. ============================================================================

==================================
Johor-ZCULL reference model
==================================

1 Design
========

The reference model in ``model/`` is the executable form of the number
format, vertex datapath, footprint and cull rule of the Johor-ZCULL design
specification (sections 4 to 8) and of the record layouts of the Johor-ZCULL
interface (sections 2 to 4). It is written for Python 3.11 with the standard
library only. Every value is held as an exact rational (``Fraction``) and is
rounded onto R only where the specification names an operation, so each
result is the exact result rounded once in the stated direction.

The files are listed below.

=====================  ======================================================
file                   content
=====================  ======================================================
``zcull_number.py``    FP32 conversion, intervals, rounding onto R, the six
                       directed operations and the range flag
``zcull_model.py``     feeder, vertex datapath, footprint, coarse and fine
                       decision, bin record and the stream model
``test_model.py``      unit tests, property test and stream tests
``gen_cases.py``       writes the testbench cases into ``tests/cases/``
=====================  ======================================================

2 Functions
===========

The functions that the tile and the testbench are compared against are listed
below. Numbers in the internal format are passed as 24-bit codes
{sign, exponent[7:0], fraction[14:0]}.

============================  ==================================================
function                      arguments and result
============================  ==================================================
``convert_fp32``              FP32 bits, gives the code and the non-finite flag
                              by truncation
``reach_mask``                converted vertices and the non-finite flag, gives
                              the 4-bit reach from the sign bits
``vertex_datapath``           quadrant parameters and one vertex, gives the
                              scaled w, reciprocal and pixel intervals, the
                              bins, the depth and the whole and range flags
``quadrant_footprint``        quadrant parameters, three vertices and the
                              non-finite flag, gives ``(whole, empty, rect,
                              nearest, fine_eligible)`` with ``rect`` clamped
                              as (x0, x1, y0, y1)
``depth_test``                footprint, cull enable, the 16 coarse entries and
                              the 64-bit fine word, gives ``(coarse_cull,
                              fine_request, fine_address, fine_cull, culled)``
``ZcullModel.process``        one record, gives the bin record and every
                              quadrant's result for a triangle
``ZcullModel.apply_update``   one update record, writes the fine and coarse
                              entries or drops a stale epoch
============================  ==================================================

``mul_dn``, ``mul_up``, ``add_dn``, ``add_up``, ``rcp_dn`` and ``rcp_up`` each
return the rounded value and its range flag. ``round_onto_r`` is the single
rounding step behind all six.

3 Stream model
==============

``ZcullModel`` holds the state below and applies each record in stream order.
``reset()`` gives the state after reset and after the sweep of both views'
macros (design specification, section 9.2).

=====================  ===========================  ==========================
state                  size                         after reset
=====================  ===========================  ==========================
epoch                  2 bits a view                0
cull enable            1 bit a view                 off
quadrant parameters    six codes and a flag a tile  +0, flag clear
coarse level           16 entries a tile            0xFFFF
fine level             1,024 entries a quadrant     0xFFFF
=====================  ===========================  ==========================

A clear advances the view's epoch and writes its value into both levels of
the view's four tiles. Updates are applied only when the caller asks, between
records, which stands for an update whose credit was returned before the next
triangle was accepted. Reserved kinds change nothing and give no record.

4 Choices where the specification is silent
===========================================

The model resolves the points below in the way listed. The tile and the
testbench must follow the same choices.

==================================  ==========================================
point                               model behaviour
==================================  ==========================================
upper end of the largest magnitude  the exact value 2^128, used as an ordinary
                                    operand
value after a range flag            saturated to the largest magnitude, and
                                    never used because the quadrant is whole
code of a non-finite input          sign, exponent 255 and the top 15 fraction
                                    bits, never used
sign of a zero result               not carried, because no decision depends
                                    on it
nearest depth of a whole quadrant   0
rectangle of an empty quadrant      all zero
nearest depth of an empty quadrant  the least vertex depth, as computed
==================================  ==========================================

5 Property test
===============

The test runs from the top of the checkout with
``python3 -m unittest discover model`` and takes about 45 seconds. It needs no
package beyond the standard library.

The property test draws 3,000 seeded triangles with quadrant parameters and
checks every reached quadrant against exact rational arithmetic on the
original FP32 values. The exact pixel is x / w' x Sx + Ox with
w' = w + A x + B y, the bin is floor(pixel / 32), and the exact rectangle,
emptiness, clamp and depth follow sections 5.3 to 6.2 without rounding. The
checks are listed below.

======  ======================================================================
check   rule
======  ======================================================================
reach   the model's reach equals the reach of the FP32 sign bits
whole   a quadrant with a non-finite input or an exact w' at or below zero is
        whole
a       when the exact quadrant is not empty, the model's quadrant is whole,
        or not empty and its rectangle contains the exact one
b       the model's nearest depth is at most floor(exact depth x 65535),
        clamped to 0 to 65535
c       with coarse and fine far values drawn within a few units of the exact
        depth, a quadrant that the exact rectangle and depth keep is never
        culled by the model
======  ======================================================================

The draws mix plausible clip-space triangles, inputs exactly in R, vertices
whose w' nearly cancels, vertices on bin edges, random bit patterns with
exponents over the whole range, and NaN, infinity, signed zero and denormal
components. The named cases are the review case (x = 1, w = 1 + 2^-17,
A = -1023/1024, B = 0, Sx = 0.5, Ox = 2, exact pixel 510.03 in bin 15), the
non-finite vertex of plan review item R4, the axis zeros of item R7, NaN and
infinity in each component, signed zeros and denormals in each component, and
w' exactly zero and below zero. Each directed operation is checked against
``Fraction`` arithmetic, including underflow, overflow in both directions and
the exact zero sum. The generated cases are checked to be current and to
satisfy the same property.

The test patches in a wrong model and expects a failure in each case listed
below, so that the checks are seen to catch a bad model.

=======================================  =====================================
patched fault                            caught by
=======================================  =====================================
round to nearest in every operation      checks a and b on the random draws, and
                                         the operation test
each input taken as a single value       the review case and the random draws
coarse test culls on equal depth         check c on the random draws
=======================================  =====================================

6 Test cases
============

``python3 model/gen_cases.py`` writes the cases into ``tests/cases/`` with
fixed seeds. Every file begins with a comment line that names its generator.
The files of a case are listed below.

==================  ==========================================================
file                content
==================  ==========================================================
``NAME.tri.hex``    one triangle record of any kind a line, 104 digits
``NAME.exp.hex``    one line a triangle, 64 digits, independent of depth
``NAME.bin.hex``    one bin record a triangle, 28 digits, as given when no
                    depth update is applied
``NAME.len.hex``    record count, then triangle count, 8 digits each
==================  ==========================================================

The fields of an ``.exp.hex`` line are listed below. Quadrant q has its fields
at base b = 32 + 56 q.

=============  ===============================================================
bits           field
=============  ===============================================================
23:0           tag
24             view
26:25          epoch of the view when the triangle passes the feeder
30:27          reach mask
b+19:b         clamped rectangle, x 0 to 31 and y 0 to 31 when whole, zero
               when empty or not reached
b+35:b+20      nearest depth
b+36           whole
b+37           empty
b+38           fine eligible (not whole, not empty, within one word)
b+39           cull enable of the view, set in every quadrant slot
=============  ===============================================================

Bits 31 and b+55 to b+40 are zero, and every field of a quadrant that is not
reached is zero apart from the cull enable.

The cases are listed below.

============  =====================================================  =======  =========
case          purpose                                                records  triangles
============  =====================================================  =======  =========
workload      both views alternately, every triangle near the        1,512    1,500
              centre in all four quadrants, 82% fine eligible,
              depths 0.2 to 0.9, cull on, levels cleared to 0xFFFF
latency       per view one triangle with a fine test and one         14       4
              without, cull on
idle          parameters and view control only                       22       0
onequad       as workload, every triangle in quadrant 0 alone,       1,512    1,500
              79% fine eligible
reset         mixed triangles of both views, clears to 0x6000 and    212      200
              0x7000 halfway, for replay around resets
clear         ten clears in mid-stream (seven of view 0, so its      385      360
              epoch wraps), values below 0xFFFF, a parameter
              change and cull off then on in view 1
special       NaN, infinity, signed zero and denormal in each        688      605
              component, w' zero and negative, R4, R7 with +0
              and -0, the review case, range overflow, under five
              parameter sets including reset values and non-finite
              parameters, reserved kinds 4 to 7, noise in ignored
              bits
backpressure  random triangles of both views, cull on, view 0        811      800
              cleared to 0xC000
random        every kind, random parameters (some non-finite),       800      497
              random views, clears, control and noise in ignored
              bits
edges         one-unit edges of the tile datapath in all eight       648      628
              tiles (section 7), cull on, view 0 cleared to
              0x8000 and view 1 to 0x6000
============  =====================================================  =======  =========

7 Edge case
===========

Most single-bit faults in the tile's arithmetic move one intermediate by one
unit in the last place. Such a change reaches the ports only when it moves a
pixel bound across a multiple of 32 or moves the nearest depth across the far
value it is compared with, which random triangles almost never do. The
``edges`` case is therefore found by search. ``gen_cases.py`` holds the vertex
datapath in stages, can move one intermediate by one unit, and keeps a
triangle only when that change alters its bin record against the case's far
values. Every triangle has three equal vertices, so it reaches one quadrant
and its rectangle and depth are those of one vertex. The searches below run
in each of the eight tiles.

The searches and the intermediate that each moves are listed below.

==================  ==============================  ==========================================
search              intermediate moved              vertices
==================  ==============================  ==========================================
reciprocal          r_hi by the quotient change     A = B = +0, w chosen so that w'_lo has a
                                                    significand X for which a wrong bit in the
                                                    seed error, refine, remainder or exactness
                                                    step changes the quotient, including
                                                    X = 2^15 (w'_lo a power of two, exact
                                                    reciprocal), then x or y moved onto a bin
                                                    edge
projection          projected low magnitude, one    A = B = +0, x or y significand whose
                    unit up or down                 product with floor(2^31 / X) leaves low
                                                    bits within 32 of a carry or a borrow and
                                                    whose carry-save sum has bit 5 on the
                                                    side that reaches the kept bits, w'_hi a
                                                    power of two in half the draws, pixel on
                                                    a bin edge
next magnitude      upper end of x or y taken a     fraction all ones but one bit, w placing
                    binade up                       the pixel
ramp step           Q_hi one unit down              B = 4 and y a power of two, so both
                                                    fractions are zero, z moved onto the far
                                                    value
zero w              first sum w_hi + P_hi one unit  w = +0 or -0, A = 2, z moved onto the far
                                                    value
==================  ==============================  ==========================================

The quotient changes come from the tile's reciprocal in integer form
(``reciprocal_up``): a ten-bit seed, one Newton step, the remainder test and
the exactness flag, evaluated for all 32,768 divisors with and without each
single-bit fault. The same evaluation shows that the result cannot change for
a wrong bit below bit 9 of a seed error row, or for a carry into rows 0 to 3
and 9 of the refine step.

The case is meant for a run with cull on as its control packets set it and no
depth update, so its ``.bin.hex`` is the whole expected output. It takes about
1,900 clocks in the testbench. A search that reads the tile's integer
reciprocal or its carry-save tree uses a copy of that arithmetic in
``gen_cases.py``, and an assertion holds the tree's sum and carry to the exact
product.

8 Limits of the checks
======================

The property test shows that the model is conservative against exact
arithmetic. It does not show that the RTL matches the model, which is the job
of the testbench on the cases above. Far values in check (c) are drawn near
the exact depth rather than taken from a depth buffer, and only with cull
enabled. The exact reference bounds the three projected vertices, as the cull
rule does, and not the triangle's area inside the quadrant.
