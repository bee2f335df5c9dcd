.. ============================================================================
.. make_signoff_2.rst
.. Whole rebuild and sign-off from a clean clone, run 10
.. ============================================================================

==========================================
Clean rebuild and sign-off, make-signoff-2
==========================================

``make signoff TOP_CPUS=0-3 TOP_ROUTE_CPUS=0-7 SIGNOFF_TILE_CPUS=12-14`` ran
on a clean clone with an empty build folder. The tile's stages and views
were built at commit 4f7c7fa (``make -j2 synth-top abstract-tile``), and the
clone was then fast-forwarded to 5f6c05b, which changes no input of the
tile's stages, before ``make signoff`` took over. Every tile stage was then
up to date by its input hashes, and the top was built from synthesis at
5f6c05b. The top's stages are run 10.

1 Tile
======

The tile rebuilt to the same final netlist, LEF and SS, TT and FF views,
byte for byte, as tile-signoff-3. Its sign-off, run beside the top's flow
(tile-signoff-4), ended in SIGNOFF PASS: 27 checks passed, setup +6.7 ps,
hold +3.8 ps, 11.58 mW, as in tile-signoff-3.

2 Top changes in run 10
=======================

Run 10 is the first top run with these changes (5f6c05b):

- The top's M5 straps stop at the core edge, and no M5 pin of the north or
  south edge stands within 0.2 um of a strap (1,208 excluded intervals).
  Taken to the die edge, the straps crossed the port pins.
- Tiles 0 and 7 stand 2.16 um in from the die edges, so that tile 0's scan
  pins on its west edge can be reached. The die is 840.996 x 186.030 um.
- ``scan_out`` and ``bin_ready`` get a buffer 2 um inside the core from
  their pins, and the placement repair then buffers the long nets ahead of
  them.
- A repair stage follows the threshold swaps: setup, hold with ``scan_en``
  freed, and sizing-only setup repair on the routed extraction, with every
  net on a new, resized or moved cell routed again.

3 Top stages
============

The top's figures by stage are listed below, against run 9 (eea43f6).
Setup and hold are at SS, estimated up to global route and extracted from
then on.

==================  =================  =================
figure              run 9 (eea43f6)    run 10 (5f6c05b)
==================  =================  =================
placed WNS, TNS     +44.6 ps, 0        +18.5 ps, 0
placed cells        23,917             23,938
tree WNS, hold      -2.7 ps, -65.7 ps  -26.4 ps, -19.3 ps
global route WNS    +0.3 ps, TNS 0     -27.5 ps, TNS -45.7 ps
global route hold   -34.3 ps (FF)      -18.1 ps (FF)
detailed route      10 violations,     0 violations,
                    5,731 s            5,219 s
routed WNS, hold    -99.9 ps, -79.8    -38.0 ps, -30.8
                    ps                 ps
threshold swaps     294 cells          94 cells
after the swaps     -60.2 ps, hold     +7.1 ps, TNS 0, hold
                    -79.8 ps           -30.8 ps
routed cells        31,005             30,163
==================  =================  =================

Global routing ran without ``-allow_congestion`` and completed, so it left
no overflow. The detailed route of run 10 ended with no violation, against
10 in run 9, and with no antenna violation.

The repair stage read the routed extraction after the swaps: no setup
violation, and 80 hold violations at 5 ps of margin. Nine hold buffers took
hold from -30.8 to +5.1 ps with setup unchanged at +7.1 ps, and 198 nets
lost their wires. The router's first pass left 1,311 violations and its
second 1,083; in its third it stopped with DRT-1231 (no access point for
``fine_rsp_data[288]$_DFF_P_/SI``), a flop that the repair had not
touched. The same trap is known from other routed blocks: the nets around
the changed cells must lose their wires too. The make target failed at
this stage, the top's sign-off then ran on missing files (SIGNOFF FAIL, 15
checks unable to run) and every own check of the top failed to start
(first attempt). The finish was then set to take the swaps'
database unless ``TOP_REPAIR=1`` (d3ab6ac), the clone was moved to that
commit, and ``make signoff`` was run again. Every stage up to the swaps was
up to date by its hashes; the finish, the tile's sign-off, the top's
sign-off and the own checks ran again.

The final top, from the swaps' database, has setup +7.1 ps and TNS 0 at
SS, hold -30.8 ps at SS and -19.6 ps at FF, by the flow's own extraction.
107 pins exceed the 200 ps slew limit at SS, data nets of the broadcast
trunk and the input register among them (257.8 ps at
``bc_data_0[138]``), because nothing repairs slew after global routing.

4 Top sign-off, top-signoff-3
=============================

``signoff run signoff/zcull.toml -j 8`` on the final database of run 10
(d3ab6ac), with the pending list of top-signoff-2, took 40 minutes. Its
verdict is SIGNOFF FAIL: 19 checks passed, three failed and eight are
open.

=============  ==============================================================
check          result
=============  ==============================================================
passed         lock, design, bench, coverage (lines 100%, branches 99.7%),
               mutants (29 of 30, 17 of 20), gatesim (24 runs), size,
               placement, structure, crossings, corners, grid, exceptions,
               constrained, sdc, macros, power (175.3 mW), levels, goals
drc            clean on the 323 windows drawn of 1,615; it fails only
               because the pending row ``zcull:drc`` no longer matches a
               miss, so the row is removed
parasitics     net11768 has only partial parasitics at every corner
record         setup and hold moved from the recorded top-signoff-1
               figures by more than 20 ps (both better)
routing        0 router violations and no shorts, 1 open net: net11768
               from ``place11768/Y`` does not reach FIFO bank 0's
               ``raddr_in[5]`` on M4 at (363.452, 169.356) um
lvs            the same open net; no shorts
slack          setup +7.1 ps at SS; hold -30.8 ps at SS, -21.0 ps at TT,
               -19.6 ps at FF (``u_tile_3/fine_req_addr[5]`` into
               ``u_fine_3.port_addr[5]``, 14 endpoints at SS, 37 at FF)
clocks         port skew 109.4 ps at SS (``record_valid``, 3 of 600 port
               registers), clock slew 190.1 ps at TT on 60 of 7,827 pins
electrical     107 pins over 200 ps of slew at SS (``bc_data_0[138]``
               257.8 ps); every port now has a buffer
ir             5.17% VSS at FIFO bank 3, 3.32% VDD at bank 2
equiv, rtl     the 16 tile ``scan_in`` pins, as before
=============  ==============================================================

Against top-signoff-1, the strap ends at the port pins are gone (10 router
violations, 9 DRC markers and 2 LVS shorts before), every port has a
buffer, and setup meets. The open net is new. Hold is 49 ps better, IR drop
0.36 points worse on VSS.

5 Own checks, own-checks-3
==========================

The own checks ran beside the top's sign-off on the same databases.

====================  =========================================================
check                 result
====================  =========================================================
scan-shift-tile       PASS, 2 of 2 chains
scan-shift-top        PASS, 16 of 16 chains
four-state            PASS, no unknown control output after reset
flat-timing           FAIL: 2 unannotated drivers (the open net); func setup
                      -81.4 ps at SS into tile 7's root gate from
                      ``bc_param_valid_1[3]``, hold -10.4 ps at SS and -8.8
                      ps at FF
shares                PASS: SLVT 12.77% tile, 1.74% top, 11.99% block; gated
                      flops 99.98%, 99.32%, 99.85%
utilization           PASS: tile 58.40%, channels 10.044 um
power-ratios          PASS: idle 3.40%, one quadrant 28.99% of full load
ir-levels             FAIL, did not run: the workload's activity file was
                      gone (``cannot read build/measure/power_workload.saif``)
ir-levels, again      FAIL: 2.91% VDD (20.36 mV at u_tile_3) and 2.87% VSS
                      (20.06 mV at u_tile_7) against 2% (14 mV); the tile's
                      2.34 and 2.59 mV plus 16 to 18 mV of the top at the
                      tile pins. Run at 9f06615, where the activity file is
                      kept, on the same netlists and a new gate-level
                      activity (the bench passed again, 333 triangles per
                      kcycle)
====================  =========================================================

The shift runs of that pass used d3ab6ac's script, which leaves the gated
registers without a clock. Run again on the same netlists with the script
of 52dcbb9, where the scan flops' SE pins are held instead of
``scan_en``, every register is clocked (40,915 SE pins held, 0 registers
unclocked) and shift mode gives setup +4,865.9 ps and hold -10.4 ps at SS,
+5,277.5 ps and -8.8 ps at FF.

Flat, the setup path into tile 7's root gate misses by 81.4 ps, while the
tile's view gives the top +7.1 ps: the view is 88.5 ps kinder on this path
than the layout, as in own-checks-2 (87 ps).

6 Work at later commits
=======================

6.1 Repair trial on run 9
-------------------------

The repair stage was first tried on run 9's routed database. Before routing
again, hold went from -79.8 to -11.7 ps (50 buffers) and setup from -60.2
to -33.9 ps (sizing only: buffering the net from ``bc_tri_valid_1[3]`` to
tile 7 failed, RSZ-0075). Repairing hold ahead of setup took setup to
-91.6 ps on ``merger_ready_0`` first; the order was then set to setup, hold,
setup. The trial's router was killed, once by the kernel for lack of memory
beside the tile's route and once by hand, before the top's route of run 10
began.

6.2 Run 11 to global route (14c915e)
-------------------------------------

Main at 14c915e adds two RTL changes and the own check's shift mode, none
of them in run 10. Each tile's ``scan_in`` is driven through an AND with
``scan_en``, and the stitch moves the gate's data input. The broadcast
trunk keeps the OR of its valids in a register of its own, so the valid
registers drive only their tiles. Run 11 is that commit's top to global
route, in the project's build folder with the same tile views:

=================  ==============  ================
figure             run 10          run 11
=================  ==============  ================
placed WNS         +18.5 ps        +13.8 ps
tree WNS, hold     -26.4, -19.3    +2.0, -4.0 ps
                   ps
global route WNS   -27.5 ps, TNS   +0.8 ps, TNS 0
                   -45.7 ps
global route hold  -18.1 ps        -26.5 ps
cells              30,163          30,234
=================  ==============  ================

The stitch found all sixteen gates before and after the tree (FLW-0040,
FLW-0048). Run 11 is not routed.

6.3 Static drop
---------------

Sign-off's drop of run 9 was repeated outside the tool from its own
instance powers, layer resistances and the bump feed points, to within
0.1 mV (24.4 mV VDD, 33.7 mV VSS). The figures found are listed below.

- Each FIFO bank draws 5.47 mW in the check: 4.34 mW of internal power
  from the bank's Liberty plus the specification's 1.0 mW added to each
  instance. The seven banks draw 38 mW, 22% of the top's 176 mW, in about
  115 x 28 um.
- With the bump array registered to the die's south-west corner, the VSS
  pad rows are at y = 37.5, 87.5 and 137.5 um; the next, at 187.5 um, is off
  the 186.03 um die, so the north band has no VSS row and the banks are fed
  from 25 to 38 um away.
- Each bank's M4 supply strips meet only one or two M5 straps of a net, and
  each strap meets M6 three times over a bank. Of the 24.4 mV at bank 1,
  about 12 mV lies in the M6 to M9 mesh, 8 mV in the bank's M4 strips and
  7 mV in its single M5 strap.
- The VDD rail of the first row above tile 4 (y = 150.93 um) has no via
  stack between x = 465.9 and 498.3 um, where the core's M5 straps start at
  151.447 um. Cells there reach 17 to 22 mV on microamperes.

Trials on copies of the final database: extra 0.216 um M5 straps on a 2.7
um pitch over the banks gave 17.3 mV VDD (the rail fault) and 24.4 mV VSS;
with M8 and M9 at 2.0 um on a 5.6 um pitch as well, 16.7 and 17.0 mV,
against the 10.5 mV limit. Neither was checked for DRC or routing.

6.4 Clock tree
--------------

On run 10's tree (estimated parasitics, SS), the 7,827 registers arrive
between 586 and 848 ps, mean 684 ps and standard deviation 31 ps; 81
register clock pins slew over 60 ps, the worst 224.7 ps at
``u_distributor.port_data[9]``. The latest registers are the reset and
port flops (``record_valid`` 848 ps, ``rst_north_n`` 814 ps). Several
leaf nets hold registers in both the south and the north band, 100 um
apart across the tile row (``clknet_1_0__leaf_u_fifo.band_clk``, sinks from
y = 45.4 to 151.2 um), and some buffers stand far from their sinks
(``clkbuf_2_2_0_clk_regs``, 106 to 111 um west of its twelve sinks).

7 Open
======

- Hold at the top's tile boundary (-30.8 ps). The repair stage needs the
  nets of cells near the changed ones routed again too, so that the router
  does not stop on a pin without an access point; its router pass then
  costs about as long as the first one.
- The open net at FIFO bank 0's ``raddr_in[5]``, which the router did not
  report.
- IR drop at the FIFO banks: denser straps over the banks, the rail gap
  above tile 4, and the bump rows of the north band.
- The register tree's spread, clock slew and port skew, and data slew after
  global route.
- The RTL changes of 4ec793f and 14c915e through layout and sign-off, with
  the sign-off record written again (``--record``).
