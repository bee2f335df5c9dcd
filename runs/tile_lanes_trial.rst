.. ============================================================================
.. tile_lanes_trial.rst
.. Vertex lane trial synthesis of the tile
.. ============================================================================

=======================
Tile lane trial
=======================

The tile was synthesized at one and at two vertex lanes with ``make
lanes-trial`` (RTL of commit bbc00a8, flow of commit 3f276d1, SS Liberty,
LVT and RVT). The counts are listed below.

==========  ========  ============  ==================================
LANES       cells     area um2      block at eight tiles plus the top
==========  ========  ============  ==================================
1           42,529    4,328         about 359,000 cells
2           80,757    8,058         about 665,000 cells
==========  ========  ============  ==================================

One lane brings the block nearer the planned 238,000 cells, and two lanes
exceed the tile's ceiling of 56,000 cells, so one lane is kept
(``LANES`` = 1). The placed timing of the one-lane tile is within 5% of the
period (run tile-place-1, WNS -48.6 ps).

The one-lane tile is 52% above the planned 28,000 cells. The interval
datapath needs two products for every bound (eleven multiplier trees, eight
directed adders and two exact reciprocals a lane). The tile outline and the
die were derived again from this count (Johor-ZCULL floorplan and
constraints, section 2): the tile core is 94.12 x 98.28 um and the die about
832 x 185 um, against the plan's 80 x 70 um and 720 x 160 um.
