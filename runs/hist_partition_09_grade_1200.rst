hist_partition run 09: the grade's partition
============================================

The grade's partition with the fixes of run 08, built in a folder of its own
(``BUILD_DIR=build/grade_1200_p2``) so that run 08's top could go on from its
views. It took 36 minutes with 5 threads, 17 of them in detailed routing and
11 in the ECO.

.. code-block:: text

   Tile 26.406 um from the area, 26.298 um given
   STAGE 6_2_global_route: SS setup -7.1 tns -30.4 hold 5.9; FF setup 74.9 tns 0.0 hold -13.8
   STAGE 6_5_eco_before: SS setup -4.1 tns -5.0 hold 3.7; FF setup 77.1 tns 0.0 hold -14.1
   STAGE 6_final_extracted: SS setup -4.3 tns -8.0 hold 22.1; FF setup 77.0 tns 0.0 hold -3.1; cells 10720 SLVT 3.1%

The flow's own report still missed at the east stream's outputs, at the
merge chain's scan input and at one scan input's hold, all against port
budgets. The budgets were then set from the measured shares of the top
(plan, Release 1.2, Partition budgets): ``lit_in_data`` 470 ps,
``lit_out_data`` 540 ps, 15 ps at the earliest at ``lit_out_ready`` and
``scan_in``, and in ``func`` a setup false path from ``scan_in``, which the
equivalence check proves. Timed with those constraints, the database passed
``slack`` (36 of 36), ``sdc``, ``constrained`` and ``exceptions``. The
database itself was laid out with the earlier budgets; the release run
builds it again with the final ones.

With those budgets the full sign-off run on this database, with
``--record``, passed:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 360 s
   PASS  ir           2 of 2 items passed, 352 s
   PASS  drc          3 of 3 items passed, 710 s
   PASS  goals        1 of 1 items passed, 0 s
   figures: bench_cycles=4801 synth_cells=9902 die_area_um2=6260.8 core_area_um2=6144.8 cell_area_um2=1563.5 wire_length_um=71783 power_mw=70.145 period_ns=0.833 setup_slack_ns=0.003743 hold_slack_ns=0.010315 timed_endpoints=9556 exceptions=3 excepted_endpoints=2
   SIGNOFF PASS hist_partition_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The drop reads 7.16 mV (1.02%) on VDD and 6.80 mV (0.97%) on VSS of the
grade's 1.25%, against 0.962% and 0.88% at 1 GHz; the SRAM clock buffers
under their M5 pairs are no longer the worst nodes. Power is 70.1 mW against
58.5 mW (estimates, typical-only SRAM views). Setup is +3.7 ps at SS and hold
+10.3 ps at FF. The DRC deck ran on 36 of the die's 66 windows. Mutants kept
one survivor of the sample, as at 1 GHz, which the bar allows.

This is not the release run: the database was laid out before the last
budget change and in a folder of its own, and the run was not from a clean
clone.
