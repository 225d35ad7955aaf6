hist_engine run 16: release 1.0, clean make signoff of 569425c
=============================================================

Run 16 is ``make signoff`` from a fresh clone of commit 569425c, with
``build/`` linked to an empty folder, an empty ``HOME`` and ``THREADS=6``,
followed by ``make handoff``. It took 8,618 s (2 h 24 min) and passed all 16
of its steps; ``make handoff`` then wrote the 28 hand-off files and their
manifest. Top run 15 ran the top of the same commit beside it, from the tree
stage on; the two gave the same final netlist and DEF (the GDS files differ
only in their time stamps), and the tree stage and global route printed the
same summaries.

.. code-block:: text

   PASS  partition_build (1797 s)
   PASS  partition_signoff (383 s)
   PASS  partition_scan_chains (3 s)
   PASS  partition_scan_shift (15 s)
   PASS  top_build (3818 s)
   PASS  layout_image (6 s)
   PASS  sensor_views (1 s)
   PASS  top_signoff (1668 s)
   PASS  top_scan_chains (5 s)
   PASS  top_scan_shift (140 s)
   PASS  top_checks (333 s)
   PASS  top_handoff (129 s)
   PASS  view_check (58 s)
   PASS  four_state_netlist (72 s)
   PASS  four_state (5 s)
   PASS  formal (185 s)

   16 passed, 0 failed

Sign-off, both with ``--release``:

.. code-block:: text

   figures: ... cell_area_um2=1522.5 wire_length_um=71129 power_mw=58.463 period_ns=1 setup_slack_ns=0.015269 hold_slack_ns=0.005709 ...
   SIGNOFF PASS hist_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: ... cell_area_um2=2318.2 wire_length_um=96297 power_mw=264.92 period_ns=1 setup_slack_ns=0.049588 hold_slack_ns=0.010196 ...
   SIGNOFF PASS hist_engine: 31 passed; not applicable: frozen, antenna, faults

The partition's figures equal partition run 07's; the top's equal top run
15's, and its record check passed against run 13's figures.

Own checks:

- Final floorplan check: 35 of 35 (top 49.1% of its placeable area, band
  east of the sensor 58.4%, west 45.6%, partition 56.1%; sensor 20.1 um from
  the centre, halo empty, no signal over it).
- Flat timing, both netlists and SPEF files: func setup +35.2 ps at SS
  (``u_partition_0/lit_out_data[55]_reg/D``), hold +24.9, +14.1 and +5.9 ps
  at SS, TT and FF; shift hold the same, shift setup over 2.2 ns. Worst
  clock edges at the top's registers 46.2 / 40.7 / 39.1 ps (SS / TT / FF),
  at the partitions' 57.9 / 43.8 / 40.5 ps, at a macro's clock pin 75.2 /
  46.8 / 36.3 ps. Sensor paths: ``sensor_alarm`` hold +71.8 ps at FF, the
  rest over 2.6 ns.
- SLVT share: top 1.2% (203 of 16,302 cells), partition 0.6% (67 of 10,534).
- Drop at the sensor's pins: 0.26 mV (VDD) and 0.31 mV (VSS), 0.04%.
- Scan: every chain complete and in one domain (1,046, 1,046 and 34 flops at
  the top; 860 and 861 in each partition), and all 11 chains shift intact
  through the final netlists.
- View check: 52 of 52 items; worst error 4.8 ps at ``reg_rdata[11]``
  (clock to output, FF), arcs through the partitions within 0.3 ps.
- Four-state reset simulation on RTL and on both final netlists, and the
  lane forwarding proof: passed.

After the run, in the same clone: ``make handoff-check``,
``make hist_engine-image``, ``make handoff-boundary-table`` and
``make handoff-pin-table`` ran as the README gives them and passed; the pin
table equals the one in the integration notes (top run 07), and the
boundary tables and ``doc/layout.png`` in the repository come from this run.

DRC: the top's sign-off ran the deck on 71 of the die's 352 windows. Two
more samples, ``signoff run signoff/hist_engine.toml --only drc --seed 2``
and ``--seed 3`` on top run 15's GDS (same DEF and netlist), passed with 71
windows each.

This run is release 1.0 (``doc/release.rst``).
