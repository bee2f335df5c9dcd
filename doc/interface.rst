.. ============================================================================
.. interface.rst
.. Johor-ZCULL ports, records and cycle behaviour
.. ============================================================================

=============================
Johor-ZCULL interface
=============================

1 Top ports
===========

The ports of ``zcull`` are listed below. Every data and handshake input is
registered in a flop at its pin, and ``tri_ready`` and ``upd_credit`` come
straight from flops.

===============  =====  ===  =====  ==========================================
port             width  dir  edge   function
===============  =====  ===  =====  ==========================================
``clk``          1      in   north  clock, 1.0 GHz
``rst_n``        1      in   north  synchronous reset, active low
``tri_valid``    1      in   north  a triangle record is offered
``tri_data``     416    in   north  triangle record (section 2)
``tri_ready``    1      out  north  the unit takes the record at this edge
``bin_valid``    1      out  south  a bin record is offered
``bin_data``     112    out  south  bin record (section 3)
``bin_ready``    1      in   south  the binner takes the record at this edge
``upd_valid``    1      in   east   a depth update is sent, one clock each
``upd_data``     48     in   east   update record (section 4)
``upd_credit``   1      out  east   one update credit is returned
``scan_en``      1      in   west   scan shift enable
``scan_in``      16     in   west   scan chain inputs
``scan_out``     16     out  west   chain outputs, low unless ``scan_en``
===============  =====  ===  =====  ==========================================

1.1 Handshakes
--------------

A triangle record moves at a rising edge where ``tri_valid`` and
``tri_ready`` are both high. ``tri_ready`` is registered, so the source must
hold ``tri_valid`` and ``tri_data`` until a transfer. A bin record moves at a
rising edge where ``bin_valid`` and ``bin_ready`` are both high. ``bin_valid``
and ``bin_data`` stay unchanged until the record moves. ``bin_ready`` may
change in any cycle, and a record can leave every clock.

The depth back-end starts with no credit after reset. Each clock in which
``upd_credit`` is high gives it one credit. It may raise ``upd_valid`` for one
clock per update while it holds a credit, and each such clock spends one. An
update sent without a credit is lost, and the credit count is then wrong until
the next reset.

1.2 Reset behaviour
-------------------

``rst_n`` must stay low for at least 8 clocks. Reset clock 1 is the first
clock with ``rst_n`` low at the pin. The reset is pipelined, so
``tri_ready`` is low from reset clock 3 and ``bin_valid`` and
``upd_credit`` from reset clock 5. They stay low for the rest of the reset
and for the 256-clock sweep after ``rst_n`` rises, and the reset pipeline
adds clocks to it: at every reset length from 8 to 100 clocks,
``tri_ready`` rises, and ``upd_credit`` begins eight consecutive high
clocks, 266 clocks after the first clock with ``rst_n`` high. A record
offered on ``tri_`` in the first cycle of ``tri_ready`` is taken. A triangle
taken in reset clocks 1 and 2 is lost. A bin record may still move in reset
clocks 1 to 4, and it is complete and in order. No other transfer is taken
while the logic behind its port is in reset.

2 Triangle record
=================

The triangle record is laid out as below. Word k (0 to 11) lies at bits
32 k + 63 to 32 k + 32.

===========  =====  ==========================================================
bits         width  field
===========  =====  ==========================================================
2:0          3      kind: 0 triangle, 1 quadrant parameters, 2 view control,
                    3 depth clear, 4 to 7 reserved
3            1      view
27:4         24     tag
31:28        4      reserved, ignored
415:32       384    words 0 to 11
===========  =====  ==========================================================

The words of each kind are listed below. FP32 values are IEEE 754 single
precision. Unused words and bits are ignored.

=========================  ====================================================
kind                       words
=========================  ====================================================
triangle                   word 4 v + c is component c (x, y, z, w) of vertex v
quadrant parameters        word 0 bits 1:0 quadrant, words 1 to 6 A, B, Sx,
                           Ox, Sy, Oy
view control               word 0 bit 0 cull enable
depth clear                word 0 bits 15:0 clear value
reserved                   consumed and dropped
=========================  ====================================================

3 Bin record
============

One bin record leaves for each triangle record, in input order within each
view. The order between the two views is free.

===========  =====  ==========================================================
bits         width  field
===========  =====  ==========================================================
23:0         24     tag
24           1      view
25           1      cull, set when the mask is zero
29:26        4      mask, bit q set when quadrant q is kept
31:30        2      epoch of the view when the triangle passed the feeder
111:32       80     rectangle of quadrant q at bits 20 q + 51 to 20 q + 32
===========  =====  ==========================================================

A rectangle holds x0 at bits 4:0, x1 at 9:5, y0 at 14:10 and y1 at 19:15, in
bins, inclusive, with x0 at most x1 and y0 at most y1. A quadrant that is not
kept has an all-zero rectangle.

4 Update record
===============

===========  =====  ==========================================================
bits         width  field
===========  =====  ==========================================================
0            1      view
2:1          2      quadrant
7:3          5      bin x
12:8         5      bin y
28:13        16     new fine far depth of bin (x, y)
44:29        16     new far depth of the coarse entry {y[4:3], x[4:3]}
46:45        2      epoch of the bin record whose depth this reports
47           1      reserved, ignored
===========  =====  ==========================================================

5 Requests that meet
====================

The outcome where requests meet on one address or resource is listed below.

=============================================  ================================
case                                           outcome
=============================================  ================================
fine test and update write on one word         order is free, within the update
                                               window of section 6
coarse test and update write on one entry      order is free, within the window
two updates to one word                        applied in acceptance order
update of the current epoch during a clear     waits, then written after the
of its view                                    sweep if its epoch is current
update whose epoch is not the view's           dropped, credit returned
update for view v behind a waiting update      waits in the queue
of the clearing view
parameter or control packet with triangles     waits until the view's tiles are
of its view in the tiles                       empty, the stream behind it waits
clear with triangles of its view in flight     waits as above, then sweeps
clear that would reuse an epoch with           outside the rule of section 7;
updates of it outstanding                      the update is written
reset in mid-transfer                          the transfer is lost (but for the
                                               first reset clocks, section 1.2),
                                               every queue empties, credits
                                               restart
all update credits spent                       the back-end waits for a credit
all merger credits of a view spent             the feeder waits, later records
                                               of both views wait behind it
``bin_ready`` low                              records wait in the mergers, the
                                               FIFO fills, ``tri_ready`` falls
=============================================  ================================

The waits are bounded as follows, for the block as built (one lane) and a
back-end that sends no earlier than the clock after it sees a credit. An
update's credit is returned within 72 clocks of its ``upd_valid`` clock: at
most seven updates are ahead of it in the queue, and each holds its
quadrant's macro port for at most nine clocks when fine tests take the port
first. An update that carries the epoch set by a clear still in progress
waits for the end of that clear, together with every update behind it, and
these credits are returned within 67 clocks after the clear ends, three
clocks after the last word of its sweep is written. A clear ends at most 268
clocks after it leaves the feeder. A bin record held by a merger moves at
``bin_`` within 2 clocks while ``bin_ready`` stays high, with at most one
record of the other view taken ahead of it. Records left in the output
buffer by an earlier low ``bin_ready`` can add 2 clocks. While ``bin_ready``
is low a record waits without limit, and the update path never waits on the
bins port.

6 Update window
===============

For a triangle T the update window is the time from T's acceptance at
``tri_`` to the cycle in which T's bin record moves at ``bin_``. An update of
T's epoch whose credit was returned before T was accepted is seen by T. An
update of an earlier epoch is never seen by T. An update accepted after T's
record moved is not seen by T. An update in between may be seen or
not, at the coarse and fine levels independently. Updates are written in
acceptance order, and credits come back in acceptance order.

7 Clear and epoch rule
======================

The epoch of a view is 2 bits and advances at each clear of that view. An agent
must not send a clear that brings a view back to epoch e while the depth
back-end holds, or may still send, an update of epoch e for that view. Four
clears of a view with old updates still outstanding break this rule.

8 Tile ports
============

The ports of ``zcull_tile`` are listed below. Every input goes straight to a
flop at the tile's edge, and every output comes straight from a flop. Each
data input is read only in the clock of its valid (``fine_rsp_data`` in
clock n + 3), and is free in every other clock: ``bc_data``,
``bc_nonfinite`` and ``bc_cull_enable`` in a clock of ``bc_tri_valid`` or
``bc_param_valid``, and ``cu_all``, ``cu_index`` and ``cu_value`` in a clock
of ``cu_valid``.

===================  =====  ===  =====  ========================================
port                 width  dir  edge   function
===================  =====  ===  =====  ========================================
``clk``              1      in   north  clock
``rst_n``            1      in   north  pipelined reset, active low
``scan_en``          1      in   west   scan shift enable
``scan_in``          2      in   west   scan chain inputs
``scan_out``         2      out  west   scan chain outputs
``bc_tri_valid``     1      in   north  a triangle for this tile
``bc_param_valid``   1      in   north  load this quadrant's parameters
``bc_wake``          1      in   north  a clock ahead of ``bc_tri_valid`` or
                                        ``bc_param_valid``; opens the clock
``bc_nonfinite``     1      in   north  non-finite flag of the triangle or the
                                        parameters
``bc_cull_enable``   1      in   north  cull enable of the view
``bc_data``          288    in   north  vertices or parameters, internal format
``fine_req_valid``   1      out  south  fine test read
``fine_req_addr``    8      out  south  word address {y[4:1], x[4:1]}
``fine_rsp_data``    64     in   south  word, three clocks after the request
``cu_wake``          1      in   south  a clock ahead of ``cu_valid``
``cu_valid``         1      in   south  coarse write
``cu_all``           1      in   south  write every coarse entry
``cu_index``         4      in   south  coarse entry {y[4:3], x[4:3]}
``cu_value``         16     in   south  value written
``res_wake``         1      out  south  a clock ahead of ``res_valid``
``res_valid``        1      out  south  result of a triangle
``res_keep``         1      out  south  the quadrant is kept
``res_rect``         20     out  south  clamped rectangle, zero when not kept
===================  =====  ===  =====  ========================================

For a triangle, ``bc_data`` holds vertex v component c (x, y, z, w) at bits
96 v + 24 c + 23 to 96 v + 24 c. For parameters it holds A, B, Sx, Ox, Sy and
Oy in 24-bit slots from bit 0. ``res_valid`` is high exactly 24 cycles after
``bc_tri_valid``. When ``fine_req_valid`` is high in cycle n at the tile's
output, ``fine_rsp_data`` holds the word at the tile's input in cycle n + 3.
Two triangles reach a tile at least three cycles apart (two at two lanes).
Parameters reach a tile only when it holds no triangle, at least 25 cycles
after the last ``bc_tri_valid``, because a load changes the parameters under
every triangle still in the lanes (the feeder's wait of section 5).

Each wake is high exactly one cycle before its valid: ``bc_wake`` before a
cycle in which ``bc_tri_valid`` or ``bc_param_valid`` is high, ``cu_wake``
before ``cu_valid``, and ``res_wake`` before ``res_valid``. The receiving
side registers a wake on its free clock and opens its clock gates from that
register, so that no port reaches a clock gate's enable through logic. A
wake comes from the register stage ahead of the valid's own register (the
trunk's first stage, the distributor's command register, the result's last
padding stage), so the two agree in every cycle after reset by
construction; the bench's results check that no triangle, parameter load,
coarse write or result is lost.
