hist_engine run 26: second release run of the five configurations
=================================================================

One clean ``make signoff`` from a fresh clone at cbfd3df, with ``build/``
linked to an empty folder and an empty ``HOME``, 6 threads, started at
07:05: release 1.0's partition and top, the release 1.1 ECO, and the
1,200 MHz grade's partition (partition run 13) and top, with every own
check. It carries the grade's fixes from the first release run (top run
24): the partition's fanout bound and the top's bound on the leaves that
stray registers join. The ECO's rules as of cbfd3df apply; the later ECO
changes (b13658e, 84cf9c8, e0c0a88) are not in this run.

Releases 1.0 and 1.1
--------------------

Release 1.0's partition and top and the release 1.1 ECO came out with the
netlists and DEF of top runs 16 and 18, byte for byte (``cmp`` of
``6_final.v`` and ``6_final.def`` of ``hist_partition``, ``hist_engine`` and
``eco`` against run 18's clone, and of the first two against run 16's). The
partition and release 1.0's top gave SIGNOFF PASS with ``--release`` (29 and
31 checks) and their own checks passed, as in run 18.

RUN26_ECO_RESULT

The grade's partition: partition run 13
---------------------------------------

Built in 2,203 s of stage time (detailed routing 1,076 s, ECO 595 s) with
the fanout bound of 64 and the M4 and M6 route reserve of 15%:

.. code-block:: text

   SIGNOFF PASS hist_partition_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: bench_cycles=4801 synth_cells=9902 die_area_um2=6260.8 core_area_um2=6144.8 cell_area_um2=1547.6 wire_length_um=73204 power_mw=70.114 period_ns=0.833 setup_slack_ns=0.006411 hold_slack_ns=0.008879 timed_endpoints=9556 exceptions=3 excepted_endpoints=2
   PASS  chain scan_in[0] length: 874 flops (at most 875)
   PASS  chain scan_in[1] length: 875 flops (at most 875)
   PASS  late select: 27 AO22 cells, A1 on 1 net(s), B1 on 2 net(s), each from lit_out_ready through buffers and inverters

Its scan shift passed, and the late select check (f97c003) ran on the final
partition.

The grade's top
---------------

Built in 5,430 s of stage time (tree stage 576 s, detailed routing 1,900 s,
ECO 2,575 s):

.. code-block:: text

   worst slack max 3.0   (placement, ideal clocks)
   50 stray registers moved to their nearest register leaf, 1 new leaves for the rest
   STAGE 6_1_cts: SS setup -10.6 tns -42.8 hold 23.4; FF setup 92.8 tns 0.0 hold 13.4
   STAGE 6_2_global_route: SS setup 3.7 tns 0.0 hold -4.0; FF setup 104.9 tns 0.0 hold 4.2
   STAGE 6_4_fill_extracted: SS setup 3.9 tns 0.0 hold -0.8; FF setup 113.7 tns 0.0 hold 4.3
   ECO: merge_data[18] at 351.0 ps gets eco_slew_0
   ECO: 62 hold buffers, 0 endpoints on macro-driven nets kept
   STAGE 6_final_extracted: SS setup -208.4 tns -557.6 hold 34.9; FF setup -39.3 tns -39.3 hold 14.5; cells 16162 SLVT 2.2%

The extracted layout before the ECO met 833 ps at SS and FF for setup and
missed hold by 0.8 ps at SS on two register port inputs. The ECO then put
11 of its 62 hold buffers beside the drivers of the register port's input
wires, as cbfd3df's rule does, each a BUFx2 that drove the 64 um wire: the
inputs went to -208 ps at SS with 543 ps of edge at ``write_data_q[9]``.
Top run 23 had shown the same; the rule was corrected in b13658e, after this
run had started.

Sign-off of the grade's top, with ``--release``:

.. code-block:: text

   FAIL  electrical   fail slew/func/SS: 4 pins over; worst u_register_file.write_data_q[9]_reg/D 0.5429 ns (at most 0.32)
   FAIL  slack        fail setup/func/SS: -0.2153 ns, reg_wdata[9] to u_register_file.write_data_q[9]_reg/D; 4 of 4823 endpoints miss
                      fail setup/func/TT: -0.10478 ns; fail setup/func/FF: -0.04264 ns (same path)
   FAIL  clocks       fail pending/*: nothing fails under the pending row hist_engine_1200:clocks: remove the row
   FAIL  ir           fail drop/VSS: 1.267 % (at most 1.25), 8.87 mV at u_partition_3 (109.101, 15.013)
   FAIL  record       power_mw 317.48 (recorded 37.052), setup_slack_ns -0.2153 (-0.097403), wire_length_um 1.0107e+05 (98651)
   SIGNOFF FAIL hist_engine_1200 (not signed off): 26 passed; failed: ir, slack, clocks, electrical, record

- ``clocks``: the register port's leaf edge of top run 20 is gone (the
  row for it in ``signoff/pending`` is removed); the check failed only on
  that stale row.
- ``ir``: VDD reads 1.12% (7.83 mV). Top run 20's 0.86% and 0.87% had been
  signed off with the partitions at no power: its whole block read 37 mW,
  since no grade partition run had yet been recorded in
  ``runs/signoff.csv``. With the four partitions at 70.1 mW the block reads
  317 mW and VSS misses its 1.25% by 0.02 points. The top's grid is short.
- ``record`` compares with top run 20's recorded figures, which this run
  does not repeat.

Own checks on the grade's top: floorplan passed (top 49.3% of its placeable
area, band east of the sensor 58.4%, west 45.7%, partition 56.6%, all within
the grade's 64.8%), both scan checks and the shift of all 11 chains passed
(874 and 875 flops a partition chain, 1,055 a top core chain, 34 the
sensor's), and flat timing failed in ``func``:

.. code-block:: text

   func SS: RESULT setup -190.6 ps, tns -544.7 ps, hold 14.6 ps
   func TT: RESULT setup -89.9 ps, tns -137.3 ps, hold 8.4 ps
   func FF: RESULT setup -30.9 ps, tns -30.9 ps, hold 5.3 ps
   shift SS: RESULT setup 2266.6 ps, hold 13.0 ps
   shift TT: RESULT setup 2329.4 ps, hold 7.7 ps

RUN26_TAIL
