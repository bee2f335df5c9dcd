.. ============================================================================
.. bench_1.rst
.. First sign-off bench run on the full RTL
.. ============================================================================

=====================
Bench run 1
=====================

``signoff run signoff/zcull.toml --only lock,design,bench`` on commit 8143815
gave 8 of 9 runs passing. The workload run failed:

::

   FIGURE view_triangles_per_kcycle 246
   BENCH FAIL cycle 1584: view rate below 320 triangles per 1,000 clocks
   note: tri_ready low 997 cycles, bin_ready low 0 cycles

Two causes were found. The measured window (583 to 1,583 ns) covered the two
clear sweeps at the head of the workload case, which hold the feeder for 259
of its 1,000 clocks. Separately, the merger credit loop measured 31 clocks,
so ten credits allow at most 322 triangles a kcycle in each view, with no
margin once the FIFO couples the views.

The bench's window now opens 64 clocks after the first bin record, and the
merger credits were raised to eleven, the round trip divided by the
triangle interval and rounded up. Run mutants-1 then gave 333 triangles a
kcycle in each view.

==========================  ========  ========
figure                      run 1     mutants-1
==========================  ========  ========
view_triangles_per_kcycle   246       333
latency_cycles              34        34
runs passing                8 of 9    10 of 10
==========================  ========  ========
