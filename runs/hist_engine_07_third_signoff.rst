hist_engine run 07: third sign-off of the top
=============================================

The fixes from run 06 went in together: M6 pairs every 2.7 um in the band and
wide M5 pairs every 1.8 um over the bank SRAMs, registers on branch nets or
far from their leaf buffer moved to the nearest register leaf (57 of them),
and north pins three tracks from the M5 pairs. Detailed routing ended clean
after 43 minutes, and the ECO added 26 hold buffers and routed 52 nets again.
The sign-off run read the build folder through ``-D build=...``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 06
     - Run 07
   * - Setup, SS, sign-off
     - +39.4 ps
     - +30.7 ps
   * - Hold, FF, sign-off
     - +15.0 ps
     - +14.4 ps
   * - Clock slew at TT, worst register pin
     - 68.2 ps, 1 pin over 60 ps
     - 58.7 ps
   * - Port skew, core_clk at SS
     - 52.8 ps
     - 13.3 ps
   * - Static drop, VDD and VSS
     - 1.84%, 2.07%
     - 1.35%, 1.09%
   * - Shorts
     - 1
     - 0
   * - DRC rules beyond a stock block's
     - M4.S.2 (2 markers)
     - M4.S.2 (2 markers)

Every check passed but these two:

.. code-block:: text

   fail rule/M4.S.2: 2 of 'Min. horizontal spacing between M4 : 40nm' at (0.08, 88.57) in hist_engine, (0.10, 88.57) in hist_engine
   error run: runs/signoff.csv has no row for hist_engine: run once with --record, and commit it

The worst drop now sits at the partitions' pins (9.5 mV at ``u_partition_3``),
not at the bank SRAMs. Added to the partition's own 0.962%, a partition cell
sees 2.3% on VDD against the specification's 2.5% per rail.

The M4 markers lie between ``lit_in_valid``'s pin (0.0 to 0.084 um) and a VSS
via pad at 0.098 um. The wide M5 pair in the west margin starts at 0.096 um
from the die's edge, and its via stack to every VSS rail leaves an M4 pad
there, 14 nm from any side pin that stands on a rail's row. Run 08 tried
longer pins, which then overlapped the pad. The fix is to move both margin
pairs at least 0.3 um in from the die's edges, so that their pads clear the
side pins. It changes the grid, which reruns every stage after the floorplan,
and did not fit into this session.

The clock slew passed by 1.3 ps only. The stray-register step counts the leaf
that serves the sensor macro's clock pin as a branch, since the macro is no
register, and moved that leaf's registers to the next one, which then drove
about twice as many. In run 08 the same move gave 85.9 ps. The step must take
a leaf with a macro pin as a leaf.

The sign-off run was repeated with ``--record``, which wrote the top's
figures into ``runs/signoff.csv``, and gave the same result.

The own checks on this run all passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing, func
     - setup +38.6 ps at SS, hold +2.0 ps at FF, every sensor path met
   * - Flat timing, shift
     - setup +2,256 ps at SS, hold +2.0 ps at FF
   * - Scan check
     - 16 items; chains of 1,046, 1,046 and 34 flops
   * - Scan shift
     - all eleven chains intact, the partitions' included
   * - SLVT share
     - top 1.1% (179 of 15,891 cells), partition 0.6%
   * - Final floorplan check
     - 35 items; top 48.1% routed (44.8% west of the sensor, 57.6% east)
   * - Drop at the sensor's pins
     - 0.26 mV (VDD), 0.30 mV (VSS), 0.04% each

A rebuild of the top through global route from the same scripts in a fresh
folder gave the same figures at global route, and the same scan chain order,
against which the scan shift of the final netlist passed.
