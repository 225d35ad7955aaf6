hist_engine run 31: the grade's top with no M7 straps over the pin columns
==========================================================================

Run 31 is a development run of the grade's top in this machine's build
folder (``THREADS=6``), from the PDN stage of top run 29's database, with
e5e033a's settings and one change: the M7 corridors over the register port's
pins (x 53 to 62.5 um) and over the partitions' merge pins (x 121.5 to
132 um) carry no straps, and the rest of the corridors keep 0.288 um straps
(``PDN_M7_CORRIDOR_UM`` takes a width for each corridor, 0 for none).

Top run 30 had shown that the M7 tracks right over both pin columns stay at
capacity with 0.288 um straps there: which wires fitted changed from run to
run (+3.7, -13.6 and -281.8 ps at global route in top runs 26, 29 and 30),
and P0's and P3's merge outputs went round the partitions. With no straps
in the columns each column gains about 36 tracks.

.. code-block:: text

   STAGE 6_1_cts: SS setup -3.0 tns -3.0 hold 22.3; FF setup 94.6 tns 0.0 hold 8.1
   STAGE 6_2_global_route: SS setup -74.3 tns -74.3 hold 9.9; FF setup 52.8 tns 0.0 hold 0.6
   Total wire overflow:   64        (137 in top run 30, 214 in top run 29)
   reg_wdata_4_port_inner  hpwl 82.8 guides 213.6  M3 75.1 M4 135.7       (the one detour left)
   STAGE 6_4_fill_extracted: SS setup -11.3 tns -11.3 hold 7.6; FF setup 94.8 tns 0.0 hold -1.3
   ECO: 0 slew buffers on macro outputs
   ECO: 79 hold buffers, 11 endpoints kept as routed

No merge output detoured, so the ECO put in no slew buffer, and only one of
the register port's wires still went round at global routing
(``reg_wdata[4]``); detailed routing found it a shorter way, and the
extracted layout before the ECO read -11.3 ps at SS with one endpoint,
against -229.8 ps in top run 30.

The ECO's detailed routing then left 35 violations, all on clock nets
(``core_clk``'s trunk and delay nets, ``sensor_clk`` and the cost unit's lane
clock), where the layout's own detailed routing had ended with none. Its
first round of routing those nets again raised the count to 70.

The second round left 35 again, and the stage went on to fill and wrote the
database:

.. code-block:: text

   STAGE 6_final_extracted: SS setup 6.9 tns 0.0 hold 28.3; FF setup 100.5 tns 0.0 hold 9.0

A sign-off run without ``--release`` (the grade's pending rows still stand)
on this database:

.. code-block:: text

   OPEN  slack        fail setup/func/SS: -0.002057 ns, reg_wdata[4] to u_register_file.write_data_q[4]_reg/D; 1 of 4823 endpoints miss
   FAIL  electrical   fail pending/*: nothing fails under the pending row hist_engine_1200:electrical: remove the row
   PASS  clocks 16 of 16, routing 6 of 6, ir 2 of 2 (VDD 1.15%, VSS 1.22% of 1.25%), lvs, gatesim, equiv, structure
   PASS  drc 3 of 3 (71 of 352 windows), mutants, levels, goals
   OPEN  record (power, setup slack and wire length against top run 20's figures)
   SIGNOFF FAIL hist_engine_1200 (not signed off): 28 passed; failed: electrical; open: slack, record

- Setup misses by 2.1 ps at the one register port input whose wire still
  goes round at global routing. The slew limit holds everywhere.
- The drop rose from 1.07% and 1.18% (top run 30) to 1.15% and 1.22%: the
  partitions' M6 pins in the two columns reach the straps on either side.
- The router's violations are M1 and M2 spacing between the supply rails
  and clock nets (for example ``delaynet_0_core_clk`` against VDD at
  113.5, 152.6 um near the clock pin, ``sensor_clk_regs`` against VSS near
  the sensor). The routing check passed, and the DRC deck passed its sample
  of 71 windows, which need not hold them.

This is the best grade top so far, and its settings are committed with
this record. It is a development run: the setup miss, the ECO's clock-net
violations and the drop's margin (0.03 points on VSS) are the next work.
