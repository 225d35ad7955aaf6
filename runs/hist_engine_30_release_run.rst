hist_engine run 30: release run of release 1.1.1
================================================

Run 30 is the third clean release run: a fresh clone at 809a536, ``build/``
empty, an empty ``HOME``, ``make signoff THREADS=6`` and then ``make
handoff``. It built and signed off releases 1.0 and 1.1 again, release
1.1.1's ECO on release 1.1's top, and the 1,200 MHz grade with the mend in
its sources, the two M7 corridors, the ECO's setup guard and the stray reach
(2328484), none of which had been through a run.

.. code-block:: text

   make signoff THREADS=6     44 steps, 41 passed, 3 failed (grade_top_signoff, grade_top_checks, grade_view_check), 6,462 s (1 h 48 min)
   make handoff THREADS=6     release 1.1.1: 31 files in build/handoff; the grade: 31 files in build/handoff/grade_1200

Releases 1.0, 1.1 and 1.1.1
---------------------------

Every step passed. The netlists and DEF files of the partition, release
1.0's top, release 1.1's ECO and release 1.1.1's ECO equal those of top run
28, the development build, byte for byte (``cmp``). The files of runs 16 and
18 were not kept for a comparison, and their sign-off figures repeat.

.. code-block:: text

   SIGNOFF PASS hist_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hist_engine: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS hist_engine_eco: 32 passed; not applicable: antenna, faults
   SIGNOFF PASS hist_engine_reading: 32 passed; not applicable: antenna, faults
   goals: cells added 2 (at most 2), removed 2 (at most 2), moved 0, nets rerouted 18 (at most 20)
   frozen: 0 changes to ports, pins, pin order, outline and placement; the two excepted NOR2s match

Release 1.1.1's own checks on its database:

.. code-block:: text

   func SS: RESULT setup 35.2 ps, tns 0.0 ps, hold 24.9 ps, unconstrained 0
   func FF: RESULT setup 163.4 ps, tns 0.0 ps, hold 5.9 ps, unconstrained 0
   func SS: RESULT clock slew top 46.4 ps at block_count[26]_reg/CLK, of 2159 pins
   PASS  top utilisation over its placeable area: 49.4% (3120 of 6318 um2, limit 59.4%)
   PASS  hist_engine SLVT share: 1.2% (203 of 16414 cells; LVT 1964, RVT 14247; limit 32%)
   PASS  sensor VDD (VDD): worst static drop 0.26 mV = 0.04% of 0.70 V over 1 nodes (limit 1.5%)
   PASS chain 8: 1055 flops, 201 bits arrived intact

The view check on release 1.1.1's hand-off passed 82 of 82 items, its worst
error 4.9 ps at ``reg_rdata[11]`` at FF (early model), as in release 1.1.
The layout picture from release 1.1.1's GDS equals ``doc/layout.png`` of
release 1.1 byte for byte at 900 pixels.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1 (top run 18)
     - Release 1.1.1 (run 30)
   * - Setup, sign-off, SS
     - +50.2 ps
     - +50.2 ps
   * - Hold, sign-off, FF
     - +9.9 ps
     - +9.9 ps
   * - Flat timing setup at SS, hold at FF
     - +35.9 ps, +6.0 ps
     - +35.2 ps, +5.9 ps
   * - Top clock edge at SS, TT, FF (flat)
     - 46.4, 40.9, 39.3 ps
     - 46.4, 40.9, 39.3 ps
   * - Drop, top, VDD and VSS
     - 1.35%, 1.09%
     - 1.35%, 1.09%
   * - Final cells, top
     - 16,414
     - 16,414
   * - View check
     - 70 of 70 (82 of 82 with the corrected early models)
     - 82 of 82

The grade
---------

The grade's partition (partition run 15) repeated partition runs 13 and 14
byte for byte and gave SIGNOFF PASS with ``--release``; its chains (874 and
875 flops), shift and late select check passed. The top:

.. code-block:: text

   12 stray registers moved to their nearest register leaf, 2 new leaves for the rest
   STAGE 6_1_cts: SS setup 7.9 tns 0.0 hold 28.0; FF setup 93.7 tns 0.0 hold 10.8
   STAGE 6_2_global_route: SS setup -281.8 tns -659.3 hold 14.8; FF setup -102.7 tns -102.7 hold 3.1
   STAGE 6_4_fill_extracted: SS setup -229.8 tns -507.8 hold 12.4; FF setup -71.5 tns -71.5 hold -3.6
   ECO: 116 hold buffers, 7 endpoints kept as routed
   STAGE 6_final_extracted: SS setup -80.9 tns -101.4 hold 30.4; FF setup 72.8 tns 0.0 hold 8.1
   FAIL  slack        fail setup/func/SS: -0.080851 ns, u_partition_0/merge_valid to u_merge_adder.input_valid_q_reg/D; 8 of 4823 endpoints miss, by 0.1584 ns in all
   FAIL  electrical   fail slew/func/SS: 3 pins over; worst eco_slew_23018/A 0.4157 ns (at most 0.32)
   FAIL  record       fail power_mw: 317.47, recorded as 37.052; fail wire_length_um: 1.0069e+05, recorded as 98651
   PASS  clocks 16 of 16; PASS  ir: 1.0737 % and 1.1751 % (at most 1.25) at u_partition_3
   SIGNOFF FAIL hist_engine_1200 (not signed off): 28 passed; failed: slack, electrical, record

- Global routing sent the register port's wires round the partitions again
  (``reg_wdata[12]``: 89.3 um apart, 431.3 um of guides, 213.8 um on M6 and
  93.4 um on M3, none on M7), though the corridor over its pins had the
  straps of top run 26, and ``merge_data[7]``, ``[44]`` and ``[279]``
  detoured 150 to 200 um on M4. The M7 tracks over both columns are at
  capacity with the straps there, so small changes elsewhere decide which
  wires fit: top runs 26, 29 and 30 read +3.7, -13.6 and -281.8 ps at global
  route with 0.288 um straps over the register port's pins in each.
- The ECO's setup repair took the register port back to timing, and the
  worst paths left are merge outputs of P0 (``merge_valid``) whose wire
  goes round. The ECO's slew buffers on those outputs stand in the band, so
  the partition's output still drives the detour (416 ps at SS).
- The stray reach worked: the top's clock edge read 39.2 ps at SS (45.1 ps
  in run 26 and 62.4 ps at TT in run 29), and clocks passed 16 of 16.
- The drop with both corridors read 1.07% and 1.18% of 1.25%, where one
  corridor had given 0.80% and 0.85% (run 29).
- The setup guard kept no endpoint: no candidate met hold with less than
  40 ps of setup slack in this layout.
- Own checks: flat timing func at SS -81.5 ps (the same merge outputs); TT,
  FF, shift, hold, floorplan, SLVT (2.0% and 1.9%) and the sensor's drop
  passed. The view check passed 78 of 82 items: the register port's
  clock-to-output in the models is 13.3 ps (SS) and 13.9 ps (FF) off flat
  timing at ``reg_rdata[14]``, which global routing had also sent round; the
  cause in the model writer is not analysed.
- The record check compares with top run 20's figures, taken before the
  partitions' power counted, and fails on power and wire length.

The grade's misses stand in ``signoff/pending``. The next attempt should give
the crossing wires more M7 over the two pin columns: no supply straps in
those columns, or a lower route reserve elsewhere, with the drop read
again.

Not run: DRC on the whole die (71 of 352 windows at each top, as before).
