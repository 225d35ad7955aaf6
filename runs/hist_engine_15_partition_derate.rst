hist_engine run 15: early derate on the partition's model, every check passes
==========================================================================

Run 15 rebuilt the top from the clock tree on with the constraints of commit
569425c, in a copy of run 13's folder with ``THREADS=6``; the partition is
partition run 07's layout, as rebuilt identically by runs 09 and 14. It is
no clean run: the clean ``make signoff`` of 569425c (run 16) was started from
a fresh clone beside it.

What changed since run 13
-------------------------

Runs 13 and 14 missed flat timing's hold at FF by 0.5 ps at
``u_merge_adder.input_data_q[259]_reg/D``, which is fed by
``u_partition_3/merge_data[31]``. The top's own timing read that path through
the partition's model and gave it 8.1 ps of slack on the final parasitics
(12.2 ps in the ECO's own extraction).

A probe of partition run 07's database, one session a corner with the
model's own constraints (no derate, no driving cell, the model's clock edge
at ``core_clk`` and 5 fF at each output), timed each of the 144 outputs'
rising and falling edges in both the late and the early analysis. Every
output is driven by one register, so both analyses trace the same path, yet
the early arrival is 3.3 to 5.3% shorter than the late one (worst ratio
0.947 at SS, 0.952 at TT, 0.955 at FF, all at ``merge_data[33]`` or
``merge_data[36]``; ``merge_data[31]`` falling at FF: 197.2 against 205.5 ps).
``write_timing_model`` writes the late figure, and the top times both
analyses with it, so every hold check at the top on a partition-launched path
read the data about 4 to 5% late.

The top's common constraints now give the partition's model an early cell
derate of 0.89 in place of the global 0.95: 0.95 times 0.947 is 0.900, and
the last point is margin. The derate applies only where the partition is a
Liberty cell (the flow and the sign-off command); flat timing has no such
cell. On run 13's layout the top's own timing then read -4.3 ps at
``input_data_q[259]`` (flat: -0.5 ps), and a ``signoff run --only timing`` on
that layout failed slack with hold at -4.28 ps, so the sign-off command reads
the derate too.

The same commit makes every stage that reads a level's constraints depend on
the common SDC, which the mode SDCs source; before it, a change there rebuilt
nothing.

Results
-------

Stage summaries (the flow's own timing):

.. code-block:: text

   STAGE 6_1_cts: SS setup 33.1 tns 0.0 hold 32.3; FF setup 155.1 tns 0.0 hold 15.0; ... cells 16161 SLVT 1.3%
   STAGE 6_2_global_route: SS setup 37.6 tns 0.0 hold 12.5; FF setup 157.7 tns 0.0 hold -4.3; ... cells 16161 SLVT 1.3%
   STAGE 6_5_eco_before: SS setup 48.6 tns 0.0 hold 11.9; FF setup 163.6 tns 0.0 hold -3.7; ... cells 16161 SLVT 1.3%
   STAGE 6_final_extracted: SS setup 44.7 tns 0.0 hold 37.8; FF setup 160.6 tns 0.0 hold 8.7; ... cells 16227 SLVT 1.3%

The tree stage's hold repair added 722 buffers (623 in run 13); global route
left 98 units of overflow on 869 nets (121 in run 13), which detailed routing
cleared (26 min, 0 violations). The ECO added 66 hold buffers, kept 4 merge
endpoints on partition-driven nets (hold slack 9.8 to 14.9 ps, now with the
derate), added no slew buffer and routed 132 nets again, clean (30 min).

**Sign-off: SIGNOFF PASS** at ``hist_engine`` with ``--release``, 31 checks,
record passed against ``runs/signoff.csv`` (run 13's figures):

.. code-block:: text

   figures: ... cell_area_um2=2318.2 wire_length_um=96297 power_mw=264.92 period_ns=1 setup_slack_ns=0.049588 hold_slack_ns=0.010196 ...
   SIGNOFF PASS hist_engine: 31 passed; not applicable: frozen, antenna, faults

Setup +49.6 ps at SS, hold +10.2 ps at FF, clock slew 40.7 ps at TT at the
worst register pin, port skew 28.4 ps at SS, drop 1.35% (VDD) and 1.09%
(VSS).

**Flat timing passed** every mode and corner: func setup +35.2 ps at SS
(``u_partition_0/lit_out_data[55]_reg/D``), hold +5.9 ps at FF, at a scan
input inside a partition (``u_merge_chain.east_sum_2_q[62]_reg/SI``); TT hold
+14.1 ps. The top's merge registers fed by the partitions are no longer the
worst hold endpoints. Worst clock edges at FF: 39.1 ps at a top register,
40.5 ps at a partition register, 36.3 ps at a bank SRAM.

**Own checks passed**: final floorplan check (35 items; top 49.1% of its
placeable area, band east of the sensor 58.4%, west 45.6%, partition 56.1%),
SLVT share (top 1.2%, partition 0.6%), drop at the sensor's pins (0.04% on
each rail), and the hand-off views' check (52 of 52 items; worst error
4.8 ps, ``reg_rdata[11]`` clock to output at FF, as in run 13).

Not run on this layout: the scan chain and scan shift checks and four-state
on the netlist; the clean run 16 of the same commit runs them.
