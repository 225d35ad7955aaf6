hist_engine run 05: first routed top and its sign-off
=====================================================

The top was routed to a final database and GDS on the partition's final views
and signed off in full. Detailed routing ended with no violation after 31
minutes (90,444 um of wire, 139,544 vias), and the ECO added 23 hold buffers
and routed 44 nets again.

.. list-table::
   :header-rows: 1

   * - Figure, func
     - SS
     - FF
   * - Setup, extracted, the flow's own timing
     - +49.1 ps
     - +160.0 ps
   * - Hold, extracted, the flow's own timing
     - +10.8 ps
     - -1.4 ps
   * - Setup, flat timing with both levels' parasitics
     - -21.4 ps
     - +155.1 ps
   * - Hold, flat timing
     - +10.8 ps
     - -1.4 ps

Sign-off failed on these items:

.. code-block:: text

   fail hold/func/FF: -0.001421 ns (at least 0), merge_address[3]_reg/QN to u_bank_0.gen_ram[2].u_ram.u_macro/addr_in[3]
   fail slew/func/TT: 158 ps (at most 60), bank_total[12]_reg/CLK; 98 of 2139 pins over
   fail drop/VDD: 4.6346 % (at most 1.5), 32.4 mV at u_bank_1.gen_ram[2].u_ram.u_macro (184.579, 72.72)
   fail drop/VSS: 3.8921 % (at most 1.5), 27.2 mV at lit_out_data_253_port_buffer (217.485, 2.16)
   fail shorts: 3 shorts: VSS to reg_rdata[12] on M5 at 56.700 154.384 um, ...
   fail gds/cells: u_partition_2 (hist_partition) is not at its place in the GDS, ...
   fail rule/M6.W.2: 3 of 'Max. vertical width of M6 : 640nm' at (84.70, 79.76) ...

Causes and fixes, all in the next run:

- The flat setup miss is a scan input: the port buffer drove about 100 um of
  M7 to P2 with a 182 ps edge, which the partition's view does not see. Repair
  now holds every slew to 100 ps and sizes such drivers.
- The hold miss is 1.4 ps at a bank SRAM address after the ECO's reroute. The
  top's hold margin went from 5 to 15 ps.
- The six leaf nets that carried a bank SRAM had edges of up to 158 ps at TT.
  The SRAMs now take the clock through a buffer of their own beside the leaf
  buffer, and clusters hold 16 registers instead of 20.
- The partitions drew 58.46 mW each through M7 pairs every 10.8 um and M8
  pairs every 21.6 um, and their pins read 31 mV of drop. M7 and M8 pairs now
  stand every 5.4 um. The margin rows beside the partitions hang on one M5
  pair 60 um from the band. Those straps are now 0.408 um wide, up from 0.12.
- Three north pins sat on M5 supply straps, which run to the die's edge. Pin
  placement now keeps off them.
- The GDS stream found no LEF for the partition, whose path was relative, and
  placed the two mirrored partitions from a dummy outline. The stream now names
  every LEF by its full path. The two mirrored partitions overlapping P3 in the
  GDS also account for the M6 markers near (170, 6.6) and (62, 11.3).
- The sensor's M5 to M7 via arrays ran the sensor's whole height and left
  13 um tall M6 pads. They are now four rows of cuts.

The structure check also failed on 12 constant outputs (bits 23:21 of each
count in ``hist_data``, zero-extended by design) and 16 unread inputs
(``reg_wdata`` bits that no register stores). Both want an entry with its
reason in the sign-off configuration. The sensor's supply pins read 0.29 mV
(VDD) and 0.80 mV (VSS) of drop, 0.04% and 0.11% against the specification's
1.5%.
