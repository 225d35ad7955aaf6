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

The release 1.1 ECO gave SIGNOFF PASS with ``--release`` (32 checks; not
applicable: antenna, faults).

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

Flat timing's clock edges: top registers 45.1, 39.7 and 38.4 ps at SS, TT
and FF (under the plan's 54 ps), partition registers 62.3 ps at SS, the
sensor's clock pin 78.7 ps at SS; shift at FF setup met, hold +4.5 ps. SLVT
share 2.1% at the top and 1.9% in the partition, drop at the sensor's pins
0.04%. Four-state on the grade's netlists and ``formal-grade`` passed.

The view check on the grade's views passed 82 of 82 items at 833 ps,
among them the new one that the late models hold no setup arc at
``scan_in``, which the functional constraints leave untimed for setup (the
grade's pending row for it is removed). The views are those of a top that
misses sign-off.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1 (top run 18)
     - Grade (run 26)
   * - Partition sign-off: setup at SS, hold at FF
     - +15.3 ps, +5.7 ps
     - +6.4 ps, +8.9 ps (SIGNOFF PASS)
   * - Top sign-off: setup at SS, hold at FF
     - +50.2 ps, +9.9 ps
     - -215.3 ps (TT -104.8, FF -42.6), hold met (SIGNOFF FAIL)
   * - Top before the ECO, flow's extraction: setup at SS, hold at SS and FF
     - (not recorded here)
     - +3.9 ps; -0.8 ps, +4.3 ps
   * - Flat timing func: setup SS, TT, FF; hold SS, TT, FF
     - +35.9 ps at SS, hold +6.0 ps at FF
     - -190.6, -89.9, -30.9 ps; +14.6, +8.4, +5.3 ps
   * - Top clock edges in flat timing, SS, TT, FF
     - 46.4, 40.9, 39.3 ps
     - 45.1, 39.7, 38.4 ps
   * - Drop: top VDD, VSS; partition; sensor pins
     - 1.35%, 1.09% of 1.5%; 0.962% of 1.0%; 0.04%
     - 1.12%, 1.267% of 1.25%; sign-off pass of 1.25%; 0.04%
   * - Cells (final), SLVT share
     - top 16,414, partition 10,534; 1.2%, 0.6%
     - top 16,242, partition 10,638; 2.1%, 1.9%
   * - Utilisation: top, east, west of the sensor; partition
     - 49.4%, 58.5%, 46.1%; 56.1%
     - 49.3%, 58.4%, 45.7%; 56.6%
   * - Power (sign-off, workload)
     - 264.9 mW
     - 317.5 mW (partitions 70.1 mW each)
   * - Stage time, grade levels
     - (one grade did not exist)
     - partition 2,203 s, top 5,430 s

Whole run
---------

``make signoff THREADS=6`` ran from 07:05. Every step of releases 1.0 and
1.1 passed up to the release 1.1 hand-off views (partition, top and ECO
sign-off with ``--release``, chain checks, scan shift, own checks,
four-state, formal, layout pictures), and of the grade's steps all but two
passed: ``grade_top_signoff`` and ``grade_top_checks`` failed, as above.

.. code-block:: text

   make signoff THREADS=6     37 steps, 35 passed, 2 failed (grade_top_signoff, grade_top_checks), 12,039 s (3 h 20 min)
   make handoff THREADS=6     31 files in build/handoff (release 1.1) and 31 in build/handoff/grade_1200, 3 s

The grade's hand-off views in ``build/handoff/grade_1200`` come from this
run's grade top, which misses sign-off; they are for early integration only
and are not release 1.2.
