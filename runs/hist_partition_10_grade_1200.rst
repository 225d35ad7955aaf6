hist_partition run 10: the grade's partition with its final budgets
===================================================================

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
