.. ============================================================================
.. top_run_14.rst
.. Run 14: port registers balanced, derated views, reset copies, top only
.. ============================================================================

==========================================================================
Run 14: port registers balanced, views with derated arcs, reset copies
==========================================================================

Run 14 lays out the top again on run 13's tile, whose database is
unchanged and whose views were written again with the derates carried into
their setup and hold arcs. The top was built at e10f3bd (stages from the
floorplan to global route) and at the commits named in section 5 for the
stages after it.

1 Changes and their causes
==========================

=============================  ===========================================  ==========================
change                         cause (run and figure)                       commit
=============================  ===========================================  ==========================
a reset copy for each fine     one south copy missed setup by 7.7 ps into   e15612b
controller (``(* keep *)``)    ``u_fine_7``'s root gate enable, 400 um
                               away (top-signoff-5)
port registers balanced        port skew 74.2 ps at SS: the output          e15612b, bee6e08
after the tree: a delay        registers behind ``u_output``'s gates 39 ps
buffer ahead of early ones,    early, the leaves that ``split_wide_leaves``
late ones taken up the tree    had put a level deeper 35 to 44 ps late,
to the level nearest the mean  and input-port hold -16.0 ps at FF behind
                               them (top-signoff-5)
``tri_valid`` port buffer      its port net met an AO21 and a hold buffer   e15612b
                               (top-signoff-5)
tile views with the derates    the views were 37.2 ps (setup) and 29.2 ps   bee6e08
in their setup and hold arcs   (hold) kinder than flat on the tile's
                               inputs at SS (handoff-compare-2); without
                               derates on both sides 3.4 and 1.8 ps
tiles' early derate 0.90 in    a view's clock-to-output table comes from    bee6e08
the top's SDC                  the late path and early analysis reads it
                               too: 24 to 28 ps above flat at SS
slew repair with ``scan_en``   the tiles' ``scan_in`` gates are constant    e10f3bd
free at the tree and global    with it held, so one 194 um net went
route                          unrepaired (219.6 ps, top-signoff-5)
=============================  ===========================================  ==========================

The RTL change adds eight flops (7,854 against 7,846 at synthesis) and no
logic; the reset reaches every controller on the same clock as before.
