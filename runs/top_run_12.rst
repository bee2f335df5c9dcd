.. ============================================================================
.. top_run_12.rst
.. Top run 12: band clock tree, new grid, stage margins
.. ============================================================================

=============================================
Top run 12: band clock tree, grid and margins
=============================================

Run 12 is the first top run with the register tree planned by band, the grid
of the floorplan document's section 5.2, and repair margins read off run 10
(floorplan document, section 6.2). The tile is unchanged: its stages and
views were up to date by their input hashes against the clean rebuild of
make-signoff-2. The RTL is that of 14c915e, so run 12 is also the first
layout with the sixteen tile ``scan_in`` gates and the trunk's enable
register.

1 Register tree
===============

1.1 Cause
---------

The bands report of the tree stage (``reports/cts_bands.txt``, a new report)
was first run on run 11's tree. The builder had drawn one H-tree over the
whole die. Its branch points fall on the tile row's centre line, and
legalization moved every such buffer to the first row of the north band, at
y = 151.065 um. South registers were then driven from there across the tile
row. One level buffer of the register net drove fourteen distributor
registers 107 um away:

::

  pin u_distributor.port_data[31]$_DFF_P_/CLK net clknet_2_2_0_clk_regs
      driver clkbuf_2_2_0_clk_regs BUFx12_ASAP7_75t_L at 720.609 151.065 sinks 15
     u_distributor.port_data\[15\]$_DFF_P_/CLK 742.564 45.759 slew 258.183319

A net of fewer sinks than a cluster is left unclustered by the builder, so
bounding the clusters alone did not cure it.

1.2 Trials
----------

Each trial is ``flow/zcull/clock.tcl`` on run 11's placement, in a scratch
folder, with the figures of the bands report before repair (estimated, SS).

==========================  ===============  ===============  ============  =======
trial                       north mean,      south mean,      worst clock   nets
                            sigma ps         sigma ps         slew ps       across
                                                                            bands
==========================  ===============  ===============  ============  =======
run 11's tree               674.0, 25.1      684.3, 18.2      204.6         6
clusters bounded (a)        713.6, 11.4      686.0, 31.1      266.9         5
band roots, own nets (b)    580.0, 45.1      918.6, 47.8      182.6         0
band roots, one build (c)   733.2, 8.3       700.9, 30.9      182.6         0
gate clusters bounded (d)   756.6, 8.3       702.5, 20.9      182.6         0
wide leaves split (d)       765.4, 14.0      703.0, 21.3      37.9          0
==========================  ===============  ===============  ============  =======

Trial b listed the band and gate nets to the builder (``-clk_nets``), which
then balanced no gated branch against another, and the south band arrived
340 ps after the north. In trial c the builder ran over both band roots and
balanced every branch. The wide leaves are split after the builder in the
run (``split_wide_leaves``), ahead of the band, tile and SRAM balance.

1.3 Run 12
----------

The tree of run 12, estimated, after the stage's repair:

::

  band     pins    min ps   mean ps    max ps  sigma ps   slew ps   over  worst slew pin
  north    1934     665.5     753.2     804.4      19.0      29.1      0  u_fifo.u_bank_0.u_ram/rclk
  south    5910     602.0     753.5     900.5      24.1     133.4      9  rst_north_n$_DFF_P_/CLK
  row         8     324.8     365.0     401.2      21.6      23.8      0  u_tile_4/clk

Two gates were split by band (``u_feeder`` and ``u_fifo`` band gates), 116
leaf buffers were added to wide nets, and the band means were brought within
one BUFx4 in four steps. The FIFO banks' pins lead their registers by about
115 ps at SS, against trailing them by 45 ps when hung on the domain's gate.
The same tree was built a second time from the same placement in a folder of
its own: its DEF, written from each database, matches
the first but for the orientation of two delay buffers that
``optimize_mirroring`` flipped (``delaybuf_173_clk`` and ``delaybuf_174_clk``)
and the order of the pins of one net. Their places, every connection and the
bands report are the same. The tree of make-signoff-1 had differed between
two builds by 0.1 ps of slack.

Port registers are still spread. Four ungated port registers
(``u_distributor.port_valid``, ``rst_pin_n``, ``record_valid``,
``tri_ready``) arrive 126 to 138 ps after the port registers' mean of 761 ps.
They stand in the south centre, but the south band's tree is centred about
220 um east of them, and the builder reaches them through three wire
buffers, at 128 to 133 ps of slew. A trial that moved late port registers up
their own clock paths hung them on far branch nets (``rst_pin_n`` to +257
ps) and was stopped in the global route stage and withdrawn (fc2f819).

2 Stages
========

The figures of run 12 by stage are listed below, against run 10. Setup and
hold are the worst over SS and FF, estimated up to global route and from the
flow's own extraction after routing.

=====================  ===================  ======================
figure                 run 10 (5f6c05b)     run 12
=====================  ===================  ======================
placed WNS, TNS        +18.5 ps, 0          +4.9 ps, 0
placed cells           23,938               24,157
tree WNS, hold         -26.4 ps, -19.3 ps   -60.7 ps, -98.1 ps
tree hold buffers      not counted          3,459 (RSZ-0060, the
                                            10% cap)
global route WNS, TNS  -27.5 ps, -45.7 ps   +15.1 ps, 0
global route hold      -18.1 ps (FF)        -19.1 ps (FF), an
                                            update input
global route repair    not counted          608 slew misses, 629
                                            buffers; 4,507 hold
                                            buffers
cells after global     30,163               34,926
route
detailed route         0 violations,        0 violations,
                       5,219 s              6,665 s
routed WNS, hold       -38.0 ps, -30.8 ps   -53.3 ps, -29.5 ps
threshold swaps        94 cells             266 cells
after the swaps        +7.1 ps, TNS 0       -1.6 ps, TNS -1.6 ps
flow's slew misses     107 pins             18 pins, worst 255.5 ps
at SS
=====================  ===================  ======================

The router's passes went 15,745, 2,379, 1,772, 65, 7, 6, 6 and 0
violations, with no antenna violation. The worst setup path after the swaps
is ``bc_data_0[177]`` into tile 0 (-1.6 ps), with no cell left to swap on it.
The worst hold paths leave tile 3 for the merger (-28.4 ps at SS) and for
fine controller 3 (-29.5 ps at FF), the class that failed in run 10.

Of the 7,966 hold buffers of the tree and global route, 6,266 drive a scan
input (SI) pin, directly or down a chain of hold buffers. Hold in shift mode
was repaired at the tree for the first time in this run, and the shift hops
between leaf nets of the new tree carry skew that the chain stitch does
not see. The top grew from 30,163 to 34,926 cells before routing for it,
and setup fell 68 ps from global route to the routed extraction, against
10.5 ps in run 10. Both are read as the next run's first causes.

Note that the tree stage's input stamp was written again by hand after a
later edit of ``clock_procs.tcl`` (a procedure that the stage does not call)
had set the stage to run again; the file was put back to the content that
the stage had read, and the stamp is the hash that ``stage.sh`` computes
for it.

3 Sign-off
==========

``signoff run signoff/zcull.toml -j 8 --record`` ran on run 12's final
database (top-signoff-4), with the pending list of top-signoff-3. Its
verdict is SIGNOFF FAIL: 20 checks passed, seven failed only because their
pending rows no longer matched a miss (equiv, rtl, routing, ir, lvs,
parasitics, record), and slack, clocks and electrical are open. The rows
were removed and the record was written again from this run. Those checks,
with slack, clocks, electrical and levels, were run again with the new
pending list (top-signoff-4b, ``--only``): all pass but slack, clocks and
electrical, which are open. Goals could not be judged in that partial run,
which measures no bench or area figure; the whole run passed them.

=============  ==============================================================
check          result
=============  ==============================================================
passed         lock, placement, size, structure, design, corners, crossings,
               grid, bench, power, exceptions, constrained, sdc, macros,
               gatesim (24 runs), coverage, mutants (29 of 30, 17 of 20), drc
               (clean on the 323 windows drawn of 1,615), levels, goals
               (die 156,450 um2 against 160,000)
closed         ir, 1.04% on each rail (7.29 mV VDD, 7.25 mV VSS) against
               1.5%, from 5.17% VSS and 3.32% VDD; routing, LVS and
               parasitics with no open net; equiv and rtl on the sixteen
               tile ``scan_in`` pins. Each failed only on its stale pending
               row, now removed
slack          setup -1.6 ps at SS on one endpoint (``bc_data_0[177]`` into
               tile 0); hold -28.4 ps at SS, -27.1 ps at TT, -29.4 ps at FF,
               32 to 82 endpoints, at tile 3's outputs
clocks         port skew 120.8 ps at SS (``u_distributor.port_valid``, 20 of
               600 port registers over at SS, 4 at TT and FF); clock slew
               105.8 ps at TT on 7 of 7,829 pins (``u_reset.rst_stage_n``)
electrical     18 pins over 200 ps at SS, 6 at TT, 4 at FF (``wire18641/A``
               255.5 ps)
=============  ==============================================================

Against top-signoff-3, the static drop, the open net and the ``scan_in``
pins are closed, clock slew misses on 7 pins instead of 60 and data slew on
18 instead of 107, hold is 2.4 ps better at SS and 9.8 ps worse at FF, and
setup and port skew are worse.

The own checks ran beside the sign-off on the same databases (own-checks-4).

====================  =========================================================
check                 result
====================  =========================================================
scan-shift-top        PASS, 16 of 16 chains
four-state            PASS, no unknown control output after reset
flat-timing           FAIL: func setup -111.4 ps at SS into
                      ``u_tile_0/rst_n_local`` and -88.2 ps into tile 6's root
                      gate enable; func hold -16.5 ps at SS and -36.3 ps at FF;
                      shift hold +8.9 ps at SS and -0.7 ps at FF
shares                PASS: SLVT 12.77% tile, 2.02% top, 11.91% block; gated
                      flops 99.98%, 99.32%, 99.85%
utilization           PASS: tile 58.40%, channels 10.044 um
power-ratios          PASS: idle 3.53%, one quadrant 29.20% of full load
ir-levels             PASS: 9.61 mV VDD and 12.10 mV VSS against 14 mV (2%),
                      the tile's 2.34 and 2.59 mV plus the top's 8.41 and 9.51
                      mV at the tile pins, against 2.91% VDD in own-checks-3
====================  =========================================================


4 Open
======

- Hold at the tile outputs and setup on one trunk endpoint. Setup fell 68 ps
  from global route to routing, against 10.5 ps in run 10, and most of the
  hold buffers drive scan inputs; both are the next run's first causes.
- The tile's Liberty views were written with no wire delay (the abstract
  script's in-session extraction leaves the timer's nets unannotated,
  handoff-1). The hold misses at tile outputs are read through them, so the
  views are written again from the SPEF before the next top run.
- Port skew and clock slew at four sparse ungated registers of the south
  band. Such roots' sinks are to be grouped by place before the builder
  runs, as the wide leaves are after it.
- Flat timing into the tiles' root gates and free-clock reset register. The
  fix at the cause is in the tile's RTL (an early wake registered on the
  free clock) and was not made.
- The routed repair stage has not routed to the end (DRT-1231 in make-signoff-2
  and in its first trial; the second trial was stopped by the kernel for
  lack of memory beside run 12's route).
- The shift-mode hold repair at the tree added 3,459 buffers up to its cap.

