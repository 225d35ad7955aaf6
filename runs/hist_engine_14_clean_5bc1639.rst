hist_engine run 14: clean make signoff of 5bc1639
================================================

Run 14 is ``make signoff`` from a fresh clone of commit 5bc1639, with
``build/`` linked to an empty folder and ``THREADS=6``, followed by
``make handoff``. It took 2 h 34 min (9,215 s) and passed 15 of its 16 steps;
``make handoff`` then wrote the 28 hand-off files.

Both levels' sign-off runs are release runs (``--release``), and both passed:

.. code-block:: text

   SIGNOFF PASS hist_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hist_engine: 31 passed; not applicable: frozen, antenna, faults

The top's figures equal run 13's (setup +47.5 ps at SS, hold +8.1 ps at FF,
cell area 2,310.7 um2, wire length 95,775 um, 264.91 mW), and its record
check passed against ``runs/signoff.csv`` as committed at 5bc1639, which held
run 09's figures. The tree and ECO stages printed the same summaries as run
13's, so the run reproduced run 13.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - Partition, RTL to GDS and views
     - pass
     - 2,062 s
   * - Partition sign-off, ``--release``
     - SIGNOFF PASS, 29 checks
     - 491 s
   * - Partition scan chains, scan shift
     - pass
     - 22 s
   * - Top, RTL to GDS
     - pass
     - 4,233 s
   * - Layout picture, sensor views
     - pass
     - 7 s
   * - Top sign-off, ``--release``
     - SIGNOFF PASS, 31 checks
     - 1,283 s
   * - Top scan chains, scan shift
     - pass
     - 139 s
   * - Top own checks
     - **fail**: flat timing, hold at FF
     - 375 s
   * - Hand-off views, view check
     - pass, 52 of 52 items
     - 244 s
   * - Four-state on both netlists and on RTL, formal
     - pass
     - 359 s

The one miss is run 13's: flat timing holds every mode and corner but FF,
where hold misses by 0.5 ps at ``u_merge_adder.input_data_q[259]_reg/D`` in
both modes (setup +31.4 ps at SS). The final floorplan check, which runs
first, passed (top 49.0% of its placeable area, band east of the sensor
58.1%, partition 56.1%, sensor halo empty, no signal over the sensor). The
make target stops at the flat timing failure, so the SLVT and sensor drop
checks, which follow it in ``make hist_engine-checks``, did not run.

Release 1.0 is therefore not made from this run: every sign-off bar passed,
but one own check did not.
