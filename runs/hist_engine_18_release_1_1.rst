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
(46.8 to 47.7 ps at TT), though the ECO did not change that net's pins (see
Sensor clock edge). The view check's flat sessions wrote the boundary tables
of the integration notes (``make handoff-boundary-table`` in the run's clone
afterwards), which moved by at most 1.1 ps from run 16's.

Sensor clock edge
-----------------

The flat timing reports of the two releases give the sensor macro's clock
pin as the worst macro clock pin at SS:

.. code-block:: text

   run 16, func SS:   75.2 ps  u_sensor.u_macro/clk
   run 18, func SS:   76.7 ps  u_sensor.u_macro/clk

The pin is driven by the sensor interface's clock gate, an ICGx1
(``u_sensor_interface.u_macro_clock_gate.u_cell``), over the net
``macro_clk``. Its clock comes from the port ``sensor_clk`` through two
BUFx12 (``clkbuf_0_sensor_clk``, ``clkbuf_1_0__f_sensor_clk``). We traced
the chain in flat timing of both releases' netlists and SPEF files at SS and
TT. The gate's input edge is unchanged (13.9 ps at SS, 9.4 ps at TT), and so
is the wiring of ``macro_clk``: 8.4 um with seven vias, mostly one 7.6 um M4
run west to east just below the sensor's south-west corner, with the same
271 ohm in both SPEF files. What changed is the capacitance of that run. The
ECO's new nets were routed across and under it, and the SPEF puts the added
capacitance on ground, since it names none of them among the net's coupling
capacitors:

.. code-block:: text

   run 16:  *D_NET *13089 0.00173216     (macro_clk, pF)
   run 18:  *D_NET *13089 0.00183086

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - ``macro_clk`` and its driver
     - Release 1.0 (top run 16)
     - Release 1.1 (top run 18)
   * - Wire capacitance: ground, coupling
     - 1.732 fF: 0.281, 1.451
     - 1.831 fF: 0.392, 1.439
   * - M3 wires crossing the M4 run
     - 14
     - 26, 12 of them the ECO's nets
   * - M2 wires of other nets within 0.2 um under the run
     - none
     - 9 runs of 8 ECO nets, 45.1 um
   * - Gate's effective load, rising edge, SS
     - 4.639 fF
     - 4.738 fF
   * - Gate's input edge, SS and TT
     - 13.9, 9.4 ps
     - 13.9, 9.4 ps
   * - Edge at the sensor's clock pin, SS, TT, FF
     - 75.2, 46.8, 32.0 ps
     - 76.7, 47.7, 32.6 ps

The ICGx1 is a weak driver, and at SS its output edge grows by about 14 ps
per fF between 2.88 and 5.76 fF of load in the kit's table. The 0.10 fF
that the ECO's wires add to ``macro_clk`` accounts for the 1.5 ps. The
nearest M4 neighbours of the run, one track away on either side, are the
same in both releases, so the coupling to them fell by only 0.01 fF. The
ECO's router also moved the pin access of ``sensor_clk`` and
``clknet_0_sensor_clk``, which raised the edge at the first buffer's input
by 0.15 ps at SS but changed nothing after it by more than 0.01 ps.

The edge stays within the kit's 60 ps at TT and within the sensor's 320 ps
slew limit at every corner, so no change to the design followed.

Not run
-------

DRC ran on 71 of the die's 352 windows at each top configuration and 36 of
66 at the partition, as in release 1.0. The four-state run and the lane
forwarding proof ran on release 1.0's RTL, and four-state also on both
levels' final netlists of both releases.

Whether the ECO's 112 new cells lay in the windows that DRC checked cannot
be read from the sign-off report. Its ``drc`` check of ``hist_engine_eco``
names the sample by its size only and lists the markers' places, not the
windows:

.. code-block:: text

   the deck ran on 71 of the die's 352 windows; --seed draws others

So the number of new cells inside and outside the checked windows is not
known. The new cells are the instances of the ECO's final database that
release 1.0's lacks, fill cells aside: 18 scan flops
(``symbols[8:0]_reg`` at x = 50.4 to 55.1 um and y = 85.3 to 88.3 um, and
``u_cost_unit.nonzero_count_q[8:0]_reg``, seven of them at x = 75.6 to
78.4 um and two at x = 85.8 and 98.1 um), the 93 gates ``eco_symbols_0``
to ``eco_symbols_92`` and the hold buffer ``eco_symbols_hold_03332``. They
lie between x = 3.6 and 113.2 um and y = 66.7 and 88.6 um, 77 of them west
of the sensor.
