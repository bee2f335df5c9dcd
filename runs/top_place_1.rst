.. ============================================================================
.. top_place_1.rst
.. First placement of the top level
.. ============================================================================

=======================
Top placement run 1
=======================

``make place-top`` at commit 3f276d1 placed the top on the floorplan derived
from the placed tile: eight tiles in one row with 10 um channels under
placement blockages, tiles 0 and 7 flush with the die edges, the seven FIFO
macros upright at the north centre and each fine macro upright under its
tile. The tiles were timed by their Liberty view written from the placed
tile (typical-only view, derated 10%). Timing is at SS with estimated
parasitics and ideal clocks.

================================  ==============
figure                            value
================================  ==============
cells after synthesis             18,706
cells after placement             20,474
core utilization (with macros)    56.7%
WNS / TNS                         +9.3 / 0.0 ps
SLVT share                        0.0%
flops behind a clock gate         99.9%
================================  ==============

The worst path runs from ``scan_in[15]`` (400 ps input budget in ``func``)
across the south band to the write-data register of the fine controller of
tile 6. It passes, and it is a functional-mode path only because
``scan_in`` reaches the top's scan segment as a data input before the chains
are stitched.

The picture is ``top_place.png``. The top's timing leaves out every path
inside a tile, and its clock arrivals at the tiles are ideal, so this figure
says nothing yet about the tile boundary once the trees are built. Later top
placements with the tile's clock-tree views were run while this record was
written and are not recorded here.

The WNS of this run is wrong. The tile view written from the placed tile
carried a clock tree path of 1.86 ns through its unbuffered clock nets, which
made every tile output arrive early at the top (Top placement run 2).
