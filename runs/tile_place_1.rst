.. ============================================================================
.. tile_place_1.rst
.. First placement of the tile at full size
.. ============================================================================

=======================
Tile placement run 1
=======================

``make place-tile`` at commit 3f276d1 (RTL of commit bbc00a8, one lane) ran
synthesis, the floorplan with the scan swap, timing-driven global placement,
design repair and detailed placement, with a second timing repair after
legalization. Timing is at SS with estimated parasitics and ideal clocks.

================================  ==============
figure                            value
================================  ==============
cells after synthesis             42,529
cells after placement             48,775
flops (all SDFHx1)                4,069
tile core                         94.12 x 98.28 um
utilization after placement       56.1%
WNS / TNS                         -48.6 / -1,704.5 ps
SLVT share                        14.1%
flops behind a clock gate         4,068 of 4,069
================================  ==============

The ten worst paths start at the high-bound product round register of the y
projection and cross 32 cells to the vertex range flag and to the viewport
multiplicand:

::

   slack  depth  startpoint                                     endpoint
   -48.6  32     g_lane[0].u_lane.g_project_round[1].u_high.sum[4]  g_stage[11].stage_range
   -45.9  32     g_lane[0].u_lane.g_project_round[1].u_high.sum[4]  g_viewport[1].u_high.multiplicand[2]

The stage that normalizes and rounds the product also decides the range flag
and feeds the next multiplier's operand select, which is more than a clock's
20 to 25 levels. Earlier runs of the same flow also showed 27 to 31 levels
from the reciprocal seed stage and from the ramp round stage. The aim of
this stage (WNS of at least -50 ps) is met with 1.4 ps to spare, so these
three stages are the first RTL change if routing loses slack: the range flag
and the operand select can each move one register later inside the fixed
latency.

Two flow findings came out of this run. The supply check found 24,090
unconnected supply pins after the scan swap and timing-driven placement,
which add cells without connecting them, so the flow now runs
``global_connect`` after both. The small ``xp`` cells, which the kit's flow
bars, gave a tile 18% smaller and 49 ps faster and are allowed.
