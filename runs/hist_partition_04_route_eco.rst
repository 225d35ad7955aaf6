hist_partition run 04: routing, fill and the ECO stage
======================================================

Global routing on M1 to M6 (the clock tree on M4 to M6, a quarter of every
layer's tracks held back) left no overflow. Repair at global route mends
setup at SS and hold at FF. On the final build one round of it was not
enough: legalisation moved the new hold buffers and the incremental routes
changed, so hold that repair had seen at +3.3 ps read -10.8 ps at FF, and
hold buffers on the ``scan_in[1]`` path broke setup at SS by 5.0 ps. The
stage now repairs twice, the second time from the legalised cells.

.. code-block:: text

   STAGE 6_2_global_route_before_repair: SS setup 6.3 tns 0.0 hold -1.7; FF setup 117.0 tns 0.0 hold -16.4
   STAGE 6_2_global_route_round_1: SS setup -5.0 tns -5.0 hold 17.3; FF setup 110.1 tns 0.0 hold -10.8
   STAGE 6_2_global_route_round_2: SS setup 11.4 tns 0.0 hold 17.3; FF setup 119.5 tns 0.0 hold 5.4

Detailed routing with six threads took 14 minutes and ended clean, and the
kit has no antenna rules to break:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 71125 um.
   Total number of vias = 109116.
   [INFO ANT-0002] Found 0 net violations.

Fill cells of each threshold voltage close every row (plain fill only: the
kit's decap cells obstruct M1, where signals run). The parasitics of the
filled layout, extracted with the kit's rules, gave 3.4 ps of hold slack at
FF, under the 5 ps margin, so the ECO stage had work to do.

The first ECO failed in two ways.

- It extracted in the same session and then rerouted. Extraction rewrites the
  wires in memory, and the router then saw them broken: 113,054 violations at
  30% of the first pass, against 10 at 90% on the same database without
  extraction. Extraction now runs in a session of its own, before and after
  the ECO.
- With the extracted parasitics read, ``repair_timing -hold`` inserted one
  buffer and then reported -42.5 ps where it had started at +0.4 ps, because
  a net that repair splits loses its parasitics and reads as a bare
  connection (EST-0027). Running the estimate next to the SPEF stops repair
  with EST-0104. The ECO now sizes and swaps threshold voltages for setup
  only, and mends hold with one BUFx2 beside each endpoint short of the
  margin, then reroutes the nets whose pins changed.

.. code-block:: text

   STAGE 6_5_eco_before: SS setup 23.4 tns 0.0 hold 14.7; FF setup 127.8 tns 0.0 hold 3.4
   ECO: 4 hold buffers
   ECO: 8 nets to route again
   STAGE 6_final_extracted: SS setup 23.4 tns 0.0 hold 20.1; FF setup 127.9 tns 0.0 hold 5.2

.. list-table::
   :header-rows: 1

   * - Figure (own extraction)
     - Before ECO
     - After ECO
   * - SS setup WNS, TNS
     - +23.4 ps, 0
     - +23.4 ps, 0
   * - FF hold
     - +3.4 ps
     - +5.2 ps
   * - Cells, SLVT share
     - 10,530, 0.6%
     - 10,534, 0.6%
   * - Router violations
     - 0
     - 0
   * - Register latency at SS
     - 198.8 to 273.0 ps, mean 256.6 ps
     - 198.9 to 273.0 ps, mean 256.7 ps

Sign-off's own extraction reads setup at SS 8 ps worse (+15.3 ps) and hold at
FF alike (+5.7 ps). The ECO's detailed route passes over the whole die for
every net that it touches, so even four buffers cost ten minutes. The final database, DEF,
netlist (taps and fill left out) and SPEF are written by the ECO stage, and
the GDS is streamed from the DEF in KLayout with the kit's layer map and cell
layouts, the lane SRAM's cell left empty as the kit gives no layout for it.
