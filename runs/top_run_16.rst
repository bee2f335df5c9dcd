.. ============================================================================
.. top_run_16.rst
.. Run 16: tile views at an 80 ps input slew, the top laid out again on them
.. ============================================================================

==========================================================================
Run 16: tile views at a stated input slew, the top laid out again
==========================================================================

Run 16 lays out the top again, from its floorplan, on run 13's tile (its
layout unchanged) and on tile views written again at an 80 ps input slew.
Synthesis of the top is run 15's (its inputs did not change). Floorplan,
placement and the tree ran at 28e48dc; the first global route (run 16a,
at 3ce63e5) was stopped 11 minutes into detailed routing, and global route
ran again at f8328e6, then routing; the ECO, skew and finish stages at the
commit named in section 5.

1 Changes and their causes
==========================

=============================  ===========================================  ==========================
change                         cause (run and figure)                       commit
=============================  ===========================================  ==========================
tile views' setup arcs at      flat setup missed by 39.8 ps at the trunks'  28e48dc
80 ps of input slew, hold      ends, where the views met by 5.2 ps: the
arcs at an ideal edge, and     arcs were measured at an ideal edge, and
``max_transition : 80.0`` on   the trunks reached the end tiles at 124 to
every data input               160 ps (own-checks-7, view-slew-13)
the views-against-flat         a view that states an input slew is judged   3ce63e5
comparison drives a view's     at that slew on both sides
data inputs at its stated
slew
port gates' lift read again    run 16a's lift took the record gate's        f8328e6
on the new routes, up to       group from +72.3 ps to an estimated +4.4 ps
three passes                   after the mean; the new routes put 189 of
                               its registers 30.9 to 56.5 ps after it
                               (limit 50 ps)
skew stage: a top register     run 16a and 16 ended global route with one   5ce2c68
that launches a setup miss     setup miss, ``fifo_level[5]`` (919 ps at
gets its clock branch one      SS, behind u_fifo's band gate and the port
flavour faster                 registers' delay buffers) into the SRAM
                               band gate's enable (182 ps, on the north
                               trunk's root), with all data cells SLVT
skew stage: drivers of data    the global routes left two tile inputs at    6f2ecf5
nets over their slew limit     83 and 86 ps against the views' 80 ps
one flavour faster
=============================  ===========================================  ==========================

2 Placement and clock tree
==========================

Placement repaired 224 slew violations with 1,412 buffers in 223 nets
(the trunks' ends, now held to 80 ps at the tiles' pins) and read setup
+14.4 ps (estimated, ideal clock), 25,755 cells against run 15's 24,614.

The tree put the 600 port registers within 755.1 to 800.2 ps about a mean
of 768.4 ps at SS, with 58 balance buffers (run 15: 43), and the tiles'
registers 764.0 to 792.2 ps against their neighbours' 750.1 to 767.8 ps
(``cts.log``, FLW-0041). After the tree's repair, setup read -8.0 ps at SS
(run 15: -34.9 ps) and hold +13.5 ps at FF; 35,680 cells.

3 Global route
==============

=======================  ======================  ======================
figure                   run 16a (one lift)      run 16 (lift repeated)
=======================  ======================  ======================
lift passes              1: 5 moves              3: 5, 2 and 1 moves
record gate's group      +72.3 ps, then 30.9 to  +72.3, +30.8, -8.1 ps
after the mean           56.5 ps on 189 of 413   (group mean, each pass)
                         registers
port registers about     up to +56.5 ps          -42.7 to +21.0 ps
the mean (routes)
first setup pass         -62.6 ps                see ``groute.log``
stage end                setup -23.4 ps, hold    setup -2.5 ps, hold
                         +19.5 ps (FF)           +10.7 ps (FF)
cells                    38,877                  38,487
=======================  ======================  ======================

Run 16a was stopped 11 minutes into detailed routing once its port
registers were read on the lifted routes. In both, the worst setup path at
the stage's end runs from ``fifo_level[5]`` into the enable of
``u_fifo.u_band_gate.u_icg_sram``: the SRAM band gate hangs on the north
trunk's root, ahead of the 14 and 15 delay buffers that bring the FIFO
banks' clock pins to about 680 ps, while the registers that compute its
enable sit behind the band's own gate and the port registers' delay
buffers. The cause lies in the tree's plan (the delay belongs ahead of the
gate); the skew stage's launch rule is the repair on this layout.

The global routes left two tile inputs over the views' 80 ps
(``u_tile_0/bc_data[287]`` at 86.4 ps and ``bc_data[74]`` at 83.3 ps) and
the tile clock feeds' inputs (``tile_clock_east/A``, 264.3 ps, and the
``u_tile_N_clock`` inputs, 223 to 229 ps) over the SDC's 200 ps, as in
run 15, whose routed layout met both.
