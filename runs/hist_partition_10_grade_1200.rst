hist_partition runs 10 to 12: the grade's partition with its final budgets
==========================================================================

The grade's partition built from its synthesis with the final port budgets
(partition run 09's layout had been made with the earlier ones), in a folder
of its own (``BUILD_DIR=build/grade_1200_p4part``), with 5 threads. It was a
development run, to learn whether the release run's partition would build.

First start, at commit 74d510b, with ``BUFx4`` at every output in place of
``BUFx2`` (meant for the two merge outputs of top run 20 that reached 346
and 418 ps at the top): the first global route after the tree stopped with
69 overflows (M4 25, M6 43), all at x 122 to 131 um. The output buffers were
taken back (e8d752c), and that commit's message put the overflow down to
them. The second start, with ``BUFx2``, stopped at the same place with 111
overflows (M4 26, M6 85), in the same column: the cause was not the buffers
but the final budgets' placement.

The column is lane 4's SRAM (x 122.6 to 130.9 um, the partition's full
height). The merge pins stand on the south edge under it, so every merge
wire reaches its pin over the SRAM on M4 and M6, where the SRAM leaves few
tracks. Global routes of the same tree-stage database, outside the flow:

.. code-block:: text

   held back on every layer 0.25 (the flow's):       overflow 111 (M4 26, M6 85)
   held back 0.15 on M4 and M6, 0.25 elsewhere:     overflow 0, 90,843 um
   held back 0.10 on M4 and M6, 0.25 elsewhere:     overflow 0, 90,144 um

The grade's partition now holds back 15% of M4 and M6
(``ROUTE_LAYER_ADJUSTMENTS`` in ``flow/grade_1200.mk``, d777925). The third
start ran from the global route stage to the views:

.. code-block:: text

   STAGE 6_2_global_route: SS setup 10.4 tns 0.0 hold 29.0; FF setup 86.9 tns 0.0 hold 10.1
   STAGE 6_4_fill_extracted: SS setup -12.9 tns -149.8 hold 21.1; FF setup 87.9 tns 0.0 hold 7.5
   ECO: 22 hold buffers, 0 endpoints on macro-driven nets kept
   STAGE 6_final_extracted: SS setup 2.1 tns 0.0 hold 21.9; FF setup 88.1 tns 0.0 hold 10.1; cells 10608 SLVT 2.0%

Detailed routing took 994 s and left no violation; the ECO took 1,441 s.
Before the ECO the worst paths were lane 3's SRAM write data (-12.9 ps at
SS), the lane loop of the plan's case 2; the ECO's sizing and threshold
swaps closed them.

The release run (partition run 11) builds the same commit's partition with
6 threads; its first stages gave the same figures as this run's. No sign-off
was run on this database: the release run's sign-off judges the same build.

Partition run 11: the first clean release run's partition
---------------------------------------------------------

The first clean ``make signoff`` from a fresh clone at 64ff55b (top run 24)
built the grade's partition with 6 threads. Its stages gave run 10's figures
to the tenth of a picosecond, and sign-off failed one check:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
        fail slew/func/SS: 12 pins over; worst _13686_/A 0.3225 ns (at most 0.32)
        fail slew/func/TT: 24 pins over; worst _13686_/A 0.331 ns (at most 0.32)
        fail slew/func/FF: 45 pins over; worst _13686_/A 0.3551 ns (at most 0.32)
   figures: ... setup_slack_ns=0.002109 hold_slack_ns=0.01009 ... power_mw=70.114
   SIGNOFF FAIL hist_partition_1200 (not signed off): 28 passed; failed: electrical

Every pin over the limit is a load of one net: ``place1390``, a BUFx24 that
global placement's timing-driven repair put on a lane's forward select,
drives 123 loads over 11 x 13 um (another such net, ``net1419``, also has
123). The flow's own report on the extracted layout shows the same 355 ps at
FF; its global route estimate, repaired to four fifths of the limit, had
not, and the ECO's repair on the extracted wires found only three other
nets. Partition run 08 had met the same class of net (331 ps at FF) and the
slew margin had closed it then; with the final budgets it did not.

The grade's partition now bounds the fanout that its repairs leave at 64
(``PLACE_MAX_FANOUT``, set as ``set_max_fanout`` wherever the flow reads the
constraints). Partition run 12, a development run of that in
``build/grade_1200_p4part`` with 5 threads, reached its global route with no
net over 64 loads and met setup +6.8 ps and hold +10.1 ps at FF there; it was
stopped in detailed routing when the second release run (partition run 13)
started, which builds the same partition.
