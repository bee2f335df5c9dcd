.. ============================================================================
.. integration.rst
.. Notes for chip integration
.. ============================================================================

===============================
Johor-ZCULL integration notes
===============================

1 Placement in the chip
=======================

Johor-ZCULL sits between the clipper and the binner. Its outline is about
4.5:1, with the long edges north and south. The triangle port is on the north
edge and the bins port on the south edge, both at the centre. The depth update
port is on the east edge, because the depth back-end lies beyond the binner
and is the farther neighbour. Scan ports are on the west edge. ``clk`` and
``rst_n`` enter at the north centre.

The port budgets are listed below. They count from the mean clock arrival at
the unit's registers.

=================================  ======  =======  ==================================
ports                              input   output   note
=================================  ======  =======  ==================================
``tri_*``, ``bin_*``, ``rst_n``    400 ps  400 ps   func mode
``upd_*``                          550 ps  550 ps   func mode, farther neighbour
``scan_*``                         40%     40%      shift mode, 10 ns period
=================================  ======  =======  ==================================

``scan_out`` is held low while ``scan_en`` is low, so it carries no
functional timing.

2 Reset
=======

``rst_n`` is synchronous and must stay low for at least eight clocks. The
depth back-end must be reset together with the unit, because the unit starts
with all eight update credits and returns them after its start-up sweep, and
both epochs restart at zero. After reset the unit holds ``tri_ready`` low for
the 256-clock sweep. The unit must also be reset after a scan shift.

3 Depth back-end
================

The back-end echoes in every update the 2-bit epoch of the bin record whose
depth it reports. It sends an update only while it holds a credit, one clock
each, and it starts with none. Within one epoch it only moves a far depth
nearer. A credit comes back once the update is written to both levels, so an
agent that waits for all eight credits sees every value it sent.

The epoch repeats after four clears of a view. The agent that sends clears
must not bring a view back to an epoch while the back-end still holds or may
still send an update of that epoch (Johor-ZCULL interface, section 7).

4 Binner
========

``bin_ready`` may change in any cycle and a record can leave every clock.
Records of one view leave in input order. The order between views is free.
The update path never waits on the bins port, so a binner that stalls until
the depth back-end drains cannot deadlock the unit.

5 Power feed
============

The top is fed from the chip's bump array, one VDD and one VSS bump in every
50 um by 50 um cell, on the M9 straps under each 16 um pad. M8 and M9 carry the
mesh. Signals route on M1 to M7. The static IR budget of 2% is shared as 1.5%
for the top grid down to the tile pins and 0.5% inside a tile.
