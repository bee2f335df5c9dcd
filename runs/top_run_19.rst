.. ============================================================================
.. top_run_19.rst
.. Run 19: the top from run 18's tree, its tile trunk kept on the clock layers
.. ============================================================================

==========================================================================
Run 19: the top laid out again from a tree that repeats
==========================================================================

Run 19 lays the top out from run 18's tree, which clean-16, a clean
clone, built again instance for instance. Synthesis, floorplan, placement
and tree are run 18's (f263e8e): their inputs did not change, and ``make``
read their stamps as up to date. Run 18 itself was stopped in detailed
routing (section 1). The tile is run 13's, which clean-15 and clean-16
rebuilt exactly.

1 Changes and their causes
==========================

===============================  ===========================================  ==========================
change                           cause (run and figure)                       commit
===============================  ===========================================  ==========================
port registers balanced, and     clean-15: a second build of run 17's tree    363d3e0
scan nets pruned, in name        found 220 late port registers in its
order                            second round, run 17's 222; the rounds
                                 walked object handles, which spell
                                 addresses
clock-net drivers held during    run 18a against 18b-1: one delay buffer      f263e8e
the tree stage's mirroring       (``delaybuf_191_clk``) mirrored MX in one
                                 build and R180 in the other
branch clock nets' wire guides   run 18: the third global route of the        8b57657
on M2 and M3 longer than 5 um    stage put 180.7 um of the tile trunk
moved up two layers after the    (``tile_clock_root_net``) on M2, and
stage's last route               ``tile_clock_west/A`` slewed 449.7 ps at
                                 SS on the estimate; four sessions
                                 repeated it (groute-probe-18)
===============================  ===========================================  ==========================

2 Global route
==============

The stage's routes and repairs are run 18's, since nothing before the
lift changed: setup -4.0 ps at SS and hold +18.3 ps at FF after two hold
rounds (run 17: -2.5 and +20.0 ps), 38,892 cells, 58.0% utilization.
Before the lift, two branch clock nets had wire guides over 5 um on M2
and M3 (``groute_clock_layers_global.txt``)::

    branch clock net                                              guides um   M2+M3 um
    clknet_leaf_0_u_trunk_1.second_clk                                119.7       28.5
    tile_clock_root_net                                               446.9      185.3

and after it (``groute_clock_layers.txt``)::

    branch clock net                                              guides um   M2+M3 um
    clknet_leaf_0_u_trunk_1.second_clk                                126.5        5.1
    tile_clock_root_net                                               453.7        5.7

(the figures left are short guides between via stacks, each under 5 um).
The stage's estimates read the router's own routes, which keep the
trunk's M2, so ``groute_electrical.txt`` still lists ``tile_clock_west/A``
at 449.7 ps of slew at SS and the stage's repairs saw the four west
tiles' clock later than it routes. Twelve hold buffers drive tile pins
directly (nine at tile 0, three at tile 3; run 17 none), of 9,339 cells
named ``hold`` (run 17: 9,010).

clean-16 built the stage again from its own tree at 8b57657: every
instance, net and routing guide of its ``groute.odb`` equals run 19's.

3 Routing and the routed stages
===============================

Detailed routing took 1 h 52 min on eight threads (peak 25.1 GB) and left
no violation after its last pass (16,329 after its first; run 17:
16,322). The tile trunk routed on M4: 423.4 um of its 426.2 um
(``report_wire_length -detailed_route``).

On the routed extraction (``eco.log``, ``skew.log``):

==========================================  ============  ===========  ===========
step                                        setup at SS   hold         run 17
==========================================  ============  ===========  ===========
routed, before the swaps                    -122.9 ps     -22.6 ps     -70.2, -0.8
after 2,236 cells went SLVT (three rounds)  -77.8 ps      -22.6 ps     -70.2, -0.8
after the clock-flavour swaps               -34.8 ps      -13.8 ps
==========================================  ============  ===========  ===========

Hold is the worst of FF in both modes and SS in functional mode. The
clock-flavour stage twice undid tile 0's clock buffers one flavour slower,
which would have taken setup from -34.8 to -1.8 ps, since hold moved by
0.01 ps (-13.76 to -13.77 ps): the worst setup paths end at tile 0's
inputs. The global route stage's estimates read the trunk on M2, so the
west tiles' clock later than it routes, and its repairs were made against
that clock. The routed repair stage then delayed every tile's
clock pin at FF by 10.7 to 41.7 ps, with three or four buffers each.

The stage's estimates are made consistent in the next run: the global
route stage gives each long branch clock net the tree's non-default rule
before its first route, which kept the trunk on M4 in a trial
(groute-probe-19).

4 Finish
========

The routed repair stage added 34 cells (the tiles' clock delay buffers
and repeaters) and routed their 47 nets again in one attempt, with no pin
left without access. The trim stage found no tile input under its hold
target at FF and changed nothing. The finish stage's report on its own
extraction (``final_metrics.txt``, ``final_paths.txt``,
``final_hold_FF.txt``):

===================================  ==========================================
figure                               value
===================================  ==========================================
setup at SS                          +25.3 ps, ``fifo_level[5]`` into the SRAM
                                     band gate's enable (the open item of the
                                     README); next, scan inputs at +39.2 ps
hold at SS                           +15.2 ps
hold at FF                           -0.9 ps, input ``tri_data[6]`` into
                                     ``record_data[6]`` (two HB4xp67 cells on
                                     the path, the capture clock 79.8 ps
                                     through ``port_clock_27``)
slew, load and fanout                no pin over its limit
cells (with fill and decap)          235,257
===================================  ==========================================

.. image:: top_route_19.png

The picture is the finish stage's (``reports/final.png``).

5 Sign-off, own checks and views
================================

top-signoff-10 (``signoff run signoff/zcull.toml --record``, 38 min):
SIGNOFF PASS, 30 checks passed; frozen, antenna, faults and record not
applicable. Its figures (``build/signoff/zcull19/report.json``, and
``signoff.csv`` as recorded):

====================  ==========  ==========  ==========
figure                SS          TT          FF
====================  ==========  ==========  ==========
setup, functional     +25.3 ps    +144.1 ps   +188.7 ps
hold, functional      +15.2 ps    +14.9 ps    +6.1 ps
hold, shift           +15.2 ps    +14.9 ps    +6.1 ps
register arrival      698.3 ps    529.2 ps    433.1 ps
====================  ==========  ==========  ==========

Port skew 44.7 ps (limit 50), clock slew 45.9 ps at TT (limit 60), IR
drop 1.05% (7.37 mV, limit 1.5%), DRC and router violations 0, LVS pass,
rebuilt 8 of 8 (the views of e0a9ac0), power 179.4 mW, 38,926 placed
cells. The finish stage's own report had hold -0.9 ps at FF on
``tri_data[6]``; sign-off times that port against its budget in the SDC
with the tiles' views and reads +6.1 ps at worst.

The own checks (own-checks-19) pass but one item of flat timing: setup
-1.0 ps at SS in functional mode, from ``scan_in[12]`` through three hold
cells (``hold27314``, ``hold26219``, ``hold24814``, 367.8 ps at SS) into
``cu_value[127]``'s SI pin, whose capture clock comes through
``u_fine_0``'s request gate. Functional mode holds ``scan_en`` low, but the
scan input's budget (400 ps of input delay) still times that pin at
1 GHz. Run 17 met it; it is listed in the README as open.

The views of run 19 agree with flat timing on 19 of 20 items
(handoff-compare-19); the top's register-to-output hold at SS differs by
13.1 ps at ``tri_ready`` (11.9 ps on run 17's views), the view the more
pessimistic.
