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

RUN26_ECO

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

RUN26_GRADE_SIGNOFF
