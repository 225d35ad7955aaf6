hist_engine run 06: second sign-off of the top
==============================================

The fixes from run 05 went in together: the denser grid, bank SRAM clock
buffers, slew-limited repair, pins off the M5 straps, the GDS stream with full
LEF paths, four-row sensor vias, margin rows a site short of the partitions and
the partitions' scan ports at their ends of the north edge. The top was built
from the floorplan on, routed with no violation in 40 minutes, and the ECO
added 83 hold buffers and routed 166 nets again in 35 minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 05
     - Run 06
   * - Setup, SS, sign-off
     - +50.0 ps
     - +39.4 ps
   * - Hold, FF, sign-off
     - -1.4 ps
     - +15.0 ps
   * - Flat timing, func SS setup and FF hold
     - -21.4 ps, -1.4 ps
     - +44.8 ps, +3.2 ps
   * - Clock slew at TT, worst register pin
     - 158 ps, 98 pins over 60 ps
     - 68.2 ps, 1 pin over
   * - Static drop, VDD and VSS
     - 4.63%, 3.89%
     - 1.84%, 2.07%
   * - Drop at the sensor's pins, VDD and VSS
     - 0.04%, 0.11%
     - 0.04%, 0.05%
   * - DRC rules beyond a stock block's
     - FIN.S.1, M4/M5/M6.AUX.3, M6.S.1, M6.W.2
     - M4.S.2 (2 markers)

Sign-off failed on these items:

.. code-block:: text

   fail port_skew/func/SS/core_clk: 0.052753 ns (at most 0.05), u_register_file.read_data_q[9]_reg/CLK at 0.3135, mean 0.3663
   fail slew/func/TT: 68.157 ps (at most 60), u_sensor_interface.toggle_seen_q_reg/CLK; 1 of 2139 pins over
   fail shorts: 1 shorts: VSS to scan_in[6] on M5 at 2.652 154.380 um
   fail drop/VDD: 1.8357 % (at most 1.5), 12.8 mV at u_bank_1.gen_ram[3].u_ram.u_macro (203.539, 72.72)
   fail drop/VSS: 2.0713 % (at most 1.5), 14.5 mV at u_bank_0.gen_ram[1].u_ram.u_macro (165.619, 79.44)
   fail rule/M4.S.2: 2 of 'Min. horizontal spacing between M4 : 40nm' at (0.08, 88.57) in hist_engine, (0.10, 88.57) in hist_engine

Every other check passed, among them slack in both modes at every corner,
structure with the two new entries, crossings, equivalence, gate-level
simulation, the grid and the fin pitch.

Causes and fixes:

- The early port register hung on a branch net of the tree, and the slow
  edge was a sensor-interface register 60 um from its leaf buffer, on the
  far side of the sensor. The clock tree stage now moves every register on a
  branch net, or over 40 um from its leaf buffer, to the nearest register
  leaf (57 registers in the next run).
- ``scan_in[6]`` stood one M4 track from a VSS strap, and its wire touched
  the strap. North pins now keep three tracks from each M5 pair.
- The drop sits in the bank SRAMs' own straps: one M6 pair crossed each SRAM,
  and four 0.12 um M5 pairs carried its current to it through a few V5 cuts.
  With sign-off's 0.463 ohm a square on M5 and 11.8 ohm a cut, that accounts
  for most of the 12.8 mV. The band's M6 pairs now stand every 2.7 um and the
  SRAMs' M5 pairs every 1.8 um at 0.216 um.
- The M4 spacing markers lie between the end of ``lit_in_valid``'s pin shape
  (0.084 um long) and the router's wire 14 nm beyond it. No fix went into the
  next run, which was already routing. Longer pin shapes on the side edges
  are the next step.

The own checks on this run: flat timing passed in both modes at SS and FF,
the SLVT share was 1.2% in the top and 0.6% in the partition, the final
floorplan check passed 35 items, the scan check passed 16 items, the scan
shift through all eleven chains passed, and the sensor's supply pins read
0.26 mV (VDD) and 0.32 mV (VSS) of drop.
