hist_partition run 08: first run of the 1,200 MHz grade
=======================================================

The first run of the grade's partition (``make GRADE=1200``), from the
patched sources (release 1.1's function with the grade's ring east FIFO) and
the grade's constraints at 833 ps, to final views. It was judged at
placement first, then run to the end.

Placement came in three tries, each read from its worst paths. The shifting
FIFO's pop put ``lit_out_ready`` on 192 flops through a buffer tree (-137.7 ps
against ideal clocks before repair). The ring moved it to 27 flops, but
synthesis folded the select back into the pop logic, five gates deep
(-27.1 ps), and a clock gate on the read pointers was clocked 148 ps ahead of
the registers by the tree (-99.9 ps after it). With the select as one kit
AO22 cell at each flop, placement met 833 ps with repair against ideal clocks:

.. code-block:: text

   worst slack max 8.6
   worst slack min 17.6
   STAGE 6_1_cts: SS setup -3.0 tns -3.0 hold 19.6; FF setup 77.4 tns 0.0 hold -3.5
   STAGE 6_2_global_route: SS setup -5.0 tns -12.4 hold 13.4; FF setup 81.0 tns 0.0 hold -7.0
   STAGE 6_5_eco_before: SS setup -35.9 tns -436.1 hold 7.1; FF setup 85.7 tns 0.0 hold -13.7
   STAGE 6_final_extracted: SS setup -7.4 tns -11.0 hold 23.0; FF setup 72.4 tns 0.0 hold -2.2; cells 10530 SLVT 3.2%

Extraction took 31 ps from the lane loop (``l2_match_q`` into the SRAM's
``wdata_in``), which the ECO's sizing recovered. The sign-off command (run
without ``--release``) then failed six checks:

.. code-block:: text

   FAIL  electrical   fail slew/func/FF: 21 pins over; worst _13637_/A 0.3308 ns (at most 0.32)
   FAIL  slack        fail setup/func/SS: -0.00823 ns, lit_out_ready to u_pass_slice.read_q[5]_reg/D
                      fail hold/func/FF: -0.001397 ns, scan_in[0] to gen_lane[0].u_lane.forward_q[11]_reg/SI
   FAIL  sdc          input_delay/func: lit_in_valid: [0, 0.55] ns ... max at least 0.6
   FAIL  drc          fail rule/V0.M1.AUX.3: 1 ... at (81.22, 13.91) in hist_partition; stock blocks have none
   FAIL  goals        fail die_area_um2: 6286 (at most 6260.8)
   ERROR record       runs/signoff.csv has no row for hist_partition_1200

Causes and fixes, all in run 09:

- The floorplan sizes the tiles from the netlist's area, and the grade's
  netlist is larger, so the die grew to 215.568 um. The grade now gives the
  tile width (26.298 um), which keeps release 1.0's outline.
- One placement buffer drove 124 loads of a lane's forward select and reached
  331 ps at FF once routed. Repair now works to four fifths of the kit's slew
  limit in the partition.
- The ready path carried two hold buffers (58 ps), one put on by the ECO after
  its setup sizing. The read pointers' clock is early at SS and late at FF
  against the mean, so hold at FF from an input with no earliest delay needed
  them. The top reaches the pin through its port buffer and a repeater, so
  the budget now gives 15 ps as the earliest arrival, at ``scan_in`` too.
- The configuration's port entries still held the 1 GHz budgets. They now
  hold the grade's.
- The marker under an OR2x2 beside a half-width fill cell sat on that
  buffer's net; run 09's layout does not have it.
