hist_partition run 02: partition height for the block's outline
================================================================

With the partition 32.4 um high (118 rows) the block came out at
195.75 x 168.48 um, 1.16:1, against the specification's outline of about 3:2.
The height was set by 16 rows south of the lane SRAMs, which hold only a few
cells, while the width follows from the utilisation. The partition was lowered
to 106 rows, a die of 29.16 um, which still holds the 28.0 um SRAM with its
0.27 um south keep-out and leaves two rows under it. At 54% the die becomes
214.704 um wide, and the top's own floorplan then gives a block of
217.782 x 154.44 um, 1.41:1.

.. code-block:: text

   die            214.704 x 29.160 um
   tile           26.298 um
   utilisation    54.8%
   lane 0 SRAM    gen_lane\[0\].u_lane.u_ram.u_macro at (17.388, 1.152) R0

Both heights were taken through the same clock tree and global routing, with
repair at global route, so that routability and timing could be compared
there. Neither overflows. The lower partition needs 7% more wire, and M6, the
one horizontal layer over the SRAMs, carries 41% of its tracks instead of 32%,
because the tiles are longer. Before repair at global route the lower one was
closer to timing, and after repair both pass setup at SS with margin. The
taller one still missed hold by 3.4 ps, which the later stages would have had
to mend. The lower partition stays.

.. list-table::
   :header-rows: 1

   * - Figure (global route, SS setup, FF hold)
     - 118 rows, 32.4 um
     - 106 rows, 29.16 um
   * - Die
     - 192.672 x 32.4 um
     - 214.704 x 29.16 um
   * - Block (top's floorplan)
     - 195.75 x 168.48 um, 1.16:1
     - 217.782 x 154.44 um, 1.41:1
   * - Placement, ideal clocks, WNS
     - +17.8 ps
     - +8.5 ps
   * - Overflow
     - 0
     - 0
   * - Wire length
     - 81,352 um
     - 87,406 um
   * - M2 / M6 usage
     - 28.5% / 31.9%
     - 29.7% / 41.1%
   * - WNS, TNS before repair
     - -15.6 ps, -144.9 ps
     - -4.4 ps, -6.7 ps
   * - FF hold before repair
     - -13.5 ps
     - -16.2 ps
   * - WNS after repair
     - +14.4 ps
     - +6.8 ps
   * - Hold after repair (SS, FF)
     - -3.4 ps, -1.4 ps
     - +6.7 ps, +3.6 ps

Both runs used the flow as it stood before the port buffers were added, so
the figures compare the heights and not the final flow. The lit_out_data pins
keep their M4 escape through the 4.32 um east strip, and the 64 data pins on
each side stand 0.432 um apart over 27.6 um of the 29.16 um edge.
Not checked in this run: detailed routing of the taller partition.
