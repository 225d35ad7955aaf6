hist_engine run 18: release 1.1, one clean make signoff
=======================================================

Run 18 is the release run of release 1.1: a fresh clone of commit 1d199b4,
``build/`` linked to an empty folder, an empty ``HOME``, then ``make signoff
THREADS=6`` and ``make handoff THREADS=6``. A first start at e82c6f3 was
stopped after 35 minutes, in the partition's build, because its ECO step did
not build the patched sources and their synthesis, which the ECO's sign-off
reads. Commit 1d199b4 makes ``make eco`` build them.

Steps
-----

``make signoff`` ran 23 steps, all passed, in 10,632 s (2 h 57 min). Two groups ran
in the background: the partition's sign-off and chain checks beside the
top's build, and the ECO with its sign-off and checks beside release 1.0's
top sign-off and checks.

.. code-block:: text

   PASS  partition_build (1910 s)
   PASS  partition_signoff (501 s)
   PASS  partition_scan_chains (2 s)
   PASS  partition_scan_shift (22 s)
   PASS  top_build (4232 s)
   PASS  layout_image (8 s)
   PASS  sensor_views (1 s)
   PASS  top_signoff (1584 s)
   PASS  top_scan_chains (5 s)
   PASS  top_scan_shift (192 s)
   PASS  top_checks (358 s)
   PASS  eco_build (2181 s)
   PASS  eco_image (5 s)
   PASS  four_state_netlist (66 s)
   PASS  eco_signoff (1394 s)
   PASS  eco_scan_chains (5 s)
   PASS  eco_scan_shift (171 s)
   PASS  eco_checks (321 s)
   PASS  eco_four_state (73 s)
   PASS  eco_handoff (122 s)
   PASS  view_check (53 s)
   PASS  four_state (4 s)
   PASS  formal (152 s)

.. code-block:: text

   SIGNOFF PASS hist_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hist_engine: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS hist_engine_eco: 32 passed; not applicable: antenna, faults

Release 1.0 rebuilt
-------------------

The partition's and the top's final netlists and DEF files equal those of
top run 16 byte for byte, and the top's SPEF differs only in its date line,
so release 1.0 still builds from its sources. Its sign-off figures repeat run
16's (setup +49.6 ps at SS, hold +10.2 ps at FF, record check passed).

The ECO
-------

The ECO stage took 2,181 s including the patched RTL's synthesis (23 s) and
extraction, about 29 minutes of it in detailed routing. Its netlist and DEF
equal those of top run 17, the development run. The sign-off command's
``frozen`` check found no change of ports, pins, pin order, outline or the
place of any release 1.0 cell:

.. code-block:: text

   cells_added 112 (at most 131)
   cells_removed 0 (at most 0)
   cells_moved 0 (at most 0)
   nets_rerouted 228 (at most 270)

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0 (top run 16)
     - Release 1.1 (top run 18)
   * - Setup, sign-off, SS
     - +49.6 ps
     - +50.2 ps
   * - Hold, sign-off, FF
     - +10.2 ps
     - +9.9 ps
   * - Flat timing: setup at SS, hold at FF
     - +35.2 ps, +5.9 ps
     - +35.9 ps, +6.0 ps
   * - Top clock slew in flat timing, SS
     - 46.2 ps
     - 46.4 ps
   * - Drop: VDD, VSS, sensor pins
     - 1.35%, 1.09%, 0.04%
     - 1.35%, 1.09%, 0.04%
   * - Top cells placed, cell area
     - 16,302, 2,318.2 um2
     - 16,414, 2,333.6 um2
   * - Utilisation: top, east, west of the sensor
     - 49.1%, 58.4%, 45.6%
     - 49.4%, 58.5%, 46.1%
   * - Wire length
     - 96,297 um
     - 98,840 um
   * - Power, workload
     - 264.9 mW
     - 264.9 mW
   * - Core chains
     - 1,046 and 1,046
     - 1,055 and 1,055
   * - View check
     - 52 of 52, worst 4.8 ps
     - 70 of 70 (early and late models), worst 4.9 ps

The sensor's clock pin edge in flat timing rose from 75.2 to 76.7 ps at SS
(46.8 to 47.7 ps at TT), though the ECO did not change that net's pins. The
view check's flat sessions wrote the boundary tables of the integration
notes (``make handoff-boundary-table`` in the run's clone afterwards), which
moved by at most 1.1 ps from run 16's.

Not run
-------

DRC ran on 71 of the die's 352 windows at each top configuration and 36 of
66 at the partition, as in release 1.0. The four-state run and the lane
forwarding proof ran on release 1.0's RTL, and four-state also on both
levels' final netlists of both releases.
