hist_engine run 09: closure and the first clean sign-off
========================================================

Run 09 is the first ``make signoff`` from a fresh clone, with ``build/``
linked to an empty folder, at commit db11183. It rebuilt both levels from RTL
to GDS, ECO stages included, ran the sign-off command on each level and every
own check, and gave SIGNOFF PASS at ``hist_partition`` and at ``hist_engine``.
The partition came out identical to partition run 07 (same cell counts, scan
chains and sign-off figures). The top was first built from the same scripts in
a folder of its own, and the clean run reproduced it exactly: the same stage
summaries from the clock tree on and the same detailed-routing violation
counts in every iteration.

Fixes since run 07
------------------

**Margin straps against the side pins.** In run 07 the via stacks of the west
margin's wide M5 pair left an M4 pad 14 nm from ``lit_in_valid``'s pin
(M4.S.2). Side pins on M4 run from the die's edge 0.1 um in and may stand on
any row, rail rows included, and every rail row under a margin pair carries
such a pad. Both pairs now stand 0.396 um in from their edge. In the power
grid of this run every M4 pad of the pairs lies at 0.398 um or more from the
west edge and at 0.398 um or more from the east edge, so every pad is at
least 0.29 um from every side pin, on every row, whether drc's sample of
windows reaches it or not. The north pins are on M5 and keep three tracks off
the M5 pairs, as before. The south edge has no pins.

**Clock tree.** Three causes put run 07's worst clock pins near the kit's
60 ps at TT, and each was fixed where it arose:

- The stray-register step took a sensor_clk leaf that also drives a clock
  inverter for a branch and moved its registers to another leaf, which then
  drove 45 registers (58.7 ps). A leaf is now any tree net with a register
  and no tree buffer among its loads. This run moved no sensor register.
- The cost unit's clock gate hung on the macro tree's net to two partition
  pins (70.9 ps). A gate left on a branch or on the macro tree now gets a
  buffer of its own beside it, fed from the same net.
- The cost unit's gated tree was never looked at by the stray step, and one
  of its leaves spread 12 registers over 47 um across the sensor. Each gated
  tree is now handled on its own, a register moves only to a nearer leaf, and
  clusters are 12 registers within 16 um (16 within 20 um before). A leaf over
  39 ps at SS on the placement estimate gets the next larger buffer: 21 leaves
  went from BUFx8 to BUFx12.

The tree is held to 54 ps at every corner and mode, a tenth under the kit's
bar, by the flat timing run.

**Setup margin after the tree** rose from 10 to 25 ps. It made no change in
this run: the tree stage's own route read +27.9 ps before repair, and the
stall path from ``hist_ready`` to ``hist_data`` fell to +1.7 ps on the global
route stage's route, which is where the 5% clock derates against the port's
late reference weigh most. After extraction it read +31.4 ps and at sign-off
+48.7 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 07
     - Run 09
   * - Sign-off verdict, top
     - FAIL (drc, M4.S.2, 2 markers)
     - PASS, 30 checks
   * - Setup, SS, sign-off (worst of register and output paths)
     - +30.7 ps
     - +39.4 ps
   * - Hold, FF, sign-off
     - +14.4 ps
     - +14.2 ps
   * - Clock slew at TT, worst register pin, sign-off
     - 58.7 ps
     - 30.6 ps
   * - Port skew, core_clk at SS
     - 13.3 ps
     - 19.4 ps
   * - Static drop, VDD and VSS
     - 1.35%, 1.09%
     - 1.35%, 1.09%
   * - Cell area, wire length, power
     - 2,278.8 um2, 94,250 um, 264.7 mW
     - 2,289.8 um2, 93,984 um, 264.8 mW
   * - Hold buffers added by the ECO
     - 26
     - 71
   * - Flat timing, func
     - setup +38.6 ps SS, hold +2.0 ps FF
     - setup +34.5 ps SS, hold +4.0 ps FF
   * - Flat clock slew, top registers and gates, SS / TT / FF
     - not measured (TT 70.9 ps at the gate)
     - 39.6 / 30.6 / 28.2 ps
   * - Flat clock slew, partition registers, SS / TT / FF
     - 57.9 / 43.8 ps / not measured
     - 57.9 / 43.8 / 40.5 ps
   * - Flat clock slew, macro clock pins, SS / TT / FF
     - 92.8 / 75.6 ps / not measured
     - 80.1 / 63.2 / 55.3 ps
   * - Utilisation, routed (top, west, east)
     - 48.1%, 44.8%, 57.6%
     - 48.2%, 45.3%, 57.7%
   * - SLVT share, top
     - 1.1%
     - 1.1%
   * - Drop at the sensor's pins
     - 0.04%
     - 0.04%

Lines from the sign-off report:

.. code-block:: text

   slack setup/func/SS 0.048654 ns (at least 0), hist_ready to hist_data[55]_reg/D
   slack output_setup/func/SS 0.039381 ns (at least 0), core_reset_n_reg/QN to reg_rdata[29]
   slack hold/func/FF 0.014203 ns (at least 0), hist_address[4]_reg/QN to u_bank_0.gen_ram[3].u_ram.u_macro/addr_in[4]
   clocks slew/func/TT 30.561 ps (at most 60), u_merge_adder.input_data_q[75]_reg/CLK; 0 of 2139 pins over
   ir drop/VDD 1.3531 % (at most 1.5), 9.47 mV at u_partition_3 (109.105, 15.005)
   PASS  drc          3 of 3 items passed
           note: the deck ran on 71 of the die's 352 windows; --seed draws others
   SIGNOFF PASS hist_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The clean run's steps and times:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - Partition, RTL to GDS and views
     - pass (detailed route 872 s, ECO 682 s)
     - 2,047 s
   * - Partition sign-off
     - SIGNOFF PASS, 29 checks
     - 452 s
   * - Partition scan chains, scan shift
     - pass (860 and 861 flops)
     - 26 s
   * - Top, RTL to GDS
     - pass (tree 226 s, detailed route 1,640 s, ECO 1,467 s)
     - 3,595 s
   * - Top sign-off
     - SIGNOFF PASS, 30 checks
     - 1,524 s
   * - Top scan chains, scan shift through all eleven chains
     - pass (1,046, 1,046 and 34 flops)
     - 143 s
   * - Top checks: final floorplan, flat timing (both modes, SS, TT, FF),
       SLVT share, drop at the sensor's pins
     - pass
     - 397 s
   * - Block views (LEF, Liberty per corner)
     - pass
     - 82 s
   * - Four-state on both final netlists, on RTL; lane forwarding proof
     - pass
     - 277 s
   * - Whole run, ``THREADS=6``
     - 13 passed, 0 failed
     - 8,544 s (2 h 22 min)

The verdict lines:

.. code-block:: text

   SIGNOFF PASS hist_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hist_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   13 passed, 0 failed

A second sign-off run of the top on the clean build with ``--record`` wrote
its figures into ``runs/signoff.csv``. A drc run with another seed
(``--seed 2``) drew another 71 windows of the same layout and passed as well.

What was not checked or stays thin
----------------------------------

- drc ran on 71 of 352 windows in the sign-off run and on 71 more with
  another seed, as the sign-off command samples them. The side pins are
  cleared by construction, as above.
- The partition's registers see 57.9 ps at SS. That tree is the partition's
  own, signed off at TT (43.8 ps), and was not rebuilt.
- The bank SRAMs' clock pins see up to 80.1 ps at SS and 63.2 ps at TT.
  Each bank tap buffer stands at its leaf buffer and drives its SRAMs over up
  to 20 um of wire. The SRAMs' Liberty limits pass.
- The partitions' clock pins see different edges: in run 07, 31.5 to
  71.8 ps at SS, the slowest at ``u_partition_0`` and ``u_partition_1``, whose
  macro-tree net is the longest. The partition's timing view assumes one edge
  for all four, which the view check reports.
- Flat hold at FF is +4.0 ps, inside a partition's scan path, against the
  partition's own +5.7 ps.
- Drop: top 1.35% plus partition 0.962% is 2.31% of the 2.5% per rail.
