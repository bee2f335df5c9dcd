.. ============================================================================
.. tile.rst
.. Quadrant tile datasheet
.. ============================================================================

=====================
Johor-ZCULL tile
=====================

1 Design
========

``zcull_tile`` bounds one triangle in one quadrant and tests it against the
quadrant's far depth. It takes a triangle from the broadcast, projects its
three vertices with interval arithmetic, merges the vertex bounds into a
rectangle of bins and a nearest depth, and decides the cull with the coarse
level held in its own flops and, when the rectangle lies within one word, the
fine word read from the top. The ports and their timing are given in the
interface document (Johor-ZCULL interface, section 8). The arithmetic is that
of the specification (Johor-ZCULL design specification, sections 4 to 6).

The tile is a fixed pipeline with no stall. Its parameter ``LANES`` sets the
number of vertex datapaths. At one lane the datapath takes vertex 0, 1 and 2
in consecutive clocks. At two lanes vertex 0 and 1 enter together and vertex 2
follows in lane 0. Both settings give the same results at the same latency.

2 Pipeline
==========

The stages are listed below for vertex 2 at one lane. Cycle 0 is the cycle in
which ``bc_tri_valid`` is high at the tile's pins, and each stage's result is
registered at the end of its cycle. At two lanes every lane and bound stage
runs one cycle earlier, and the result takes one extra register.

=====  ============  ==========================================================
cycle  stage         work
=====  ============  ==========================================================
0      edge          broadcast, update and reset inputs registered
3      lane 1        ramp products A x and B y, both bounds from one tree
4      lane 2        round the ramp products to signed bounds, bounds of w
5      lane 3        w plus A x, align and add
6      lane 4        round
7      lane 5        plus B y, align and add
8      lane 6        round w' low and high, whole test, reciprocal seeds
9      lane 7        Newton error term 2^26 - X y0
10     lane 8        quotient estimate
11     lane 9        remainder test, upper bounds of x, y and z
12     lane 10       projection products with the quotient correction as rows
13     lane 11       round the projections and the depth product
14     lane 12       viewport products, depth to 16-bit unorm
15     lane 13       round the viewport products to signed bounds
16     lane 14       pixel offset, compare and align
17     lane 15       pixel offset add, bounds rounded straight to bins
18     bound         merge with vertices 0 and 1, emptiness, clamp, fine request
19     wait 1        ``fine_req_valid`` out, coarse test
20     wait 2        no logic
21     wait 3        no logic
22     wait 4        fine word at the pins, registered at the edge
23     result        fine test, keep and rectangle
24     output        ``res_valid``, ``res_keep`` and ``res_rect`` out
=====  ============  ==========================================================

A coarse write meets a triangle at the coarse test in cycle 19, which reads
the entries as they stand after the write's edge register. A write with
``cu_valid`` high at the pins in cycle 17 or earlier is seen by the
triangle whose ``bc_tri_valid`` was high in cycle 0, and a write in cycle 18
or later is not, with one switch between. At two lanes the coarse test is a
cycle earlier, and the edge lies between cycles 16 and 17.

A product takes a carry-save tree in one cycle and its carry-propagate add,
normalise and directed round in the next. Both windows of the product are
rounded before its top bit selects one, and the exponent candidates are
formed from the tree's exponent sum, so the round adds only selects after the
add. A sum takes compare, align and add in one cycle and normalise and round
in the next. The pixel offset sum is split differently, with its add in the
bin stage, because a bin needs no normalise. The stages carry their valid
bits in a shift register, and each stage's data registers sit behind the
stage's own clock gate.

A stage registers its own range flags apart from the running range flag and
merges them one stage later, so the flag of the last lane stage reaches the
bound through one OR. The vertex select at the lane input is held in one copy
of the sequence flops per 24-bit component, which synthesis is told to keep,
and the zero flags of x and y are formed ahead of the select.

3 Arithmetic
============

Every operation is exact before its single directed rounding, with the range
flag and the 0 or 2^-126 results of the specification. The upper end of a
converted value is its significand plus one unit in the last place at the
same exponent, which also holds the exact value 2^128 above the largest
magnitude. The two ramp bounds therefore share one tree, because
(L_a + 1)(L_b + 1) is the lower product plus L_a + L_b + 1.

The reciprocal of a significand X is floor(2^31 / X) with its remainder.
A 256-entry seed of ten bits, indexed by the truncated significand, and one
Newton step give an estimate at most one below the floor quotient, which was
checked for every significand from 2^15 to 2^16. A remainder test then gives
the correction and the inexact flag. Neither the correction nor the round up
of the upper reciprocal is applied on its own. Both enter the projection
trees as extra rows of the other operand.

A pixel bound is never rounded to a number. Every multiple of 32 up to 1,024
lies in R, so the low bin is the floor of the aligned sum over 32. The high bin
is one more when rounding up carries the last place into the next multiple of
32. Bins are held as 7-bit signed values from -1 to 32.

4 Clock gating and reset
========================

A root gate stops the tile's tree when no input valid is high and no valid
bit is set in the pipeline, the result stages or the coarse write. Under it,
the broadcast data, the coarse write data, the fine word, the parameters,
every lane stage, the result stages and each of the sixteen coarse entries
have their own gates. Every gate's enable is ORed with the local reset. Only
the reset register itself is clocked without a gate.

``rst_n`` is registered once at the tile edge, so the tile is in reset from
the clock after ``rst_n`` falls to the clock after it rises. Inputs up to
and including the first clock with ``rst_n`` high are dropped. Reset clears the valid bits and flags, sets the coarse
entries to 0xFFFF and the parameters to +0 with no non-finite flag. Wide data
registers are not reset. Every output is zero until a result arrives, but
``fine_req_addr``, which is loaded at the bound stage of every triangle and
is read only with ``fine_req_valid``.
