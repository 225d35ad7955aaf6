hist_engine run 03: clock tree
==============================

The top's tree is built by ``flow/hist_engine/cts.tcl``. ``core_clk`` enters
at the middle of the north edge and its root buffer stands in the band
(``clkbuf_0_core_clk`` at 84.0, 67.9 um). The partitions' four clock pins form
the macro tree, which the tree builder balances against the registers with the
insertion delay of the partition's timing view. The bank SRAMs come off the
clock before the tree is built and join a leaf net of the register tree
afterwards. ``sensor_clk`` has its own tree, rooted beside the sensor logic.

Three attempts failed first.

- With views written from the partition's placed database, which has no tree,
  the view's insertion delay was 1,443 ps. The tool inserted 262 delay
  buffers, and register latency reached 4,171 ps:

  .. code-block:: text

     [INFO CTS-0036]  inserted 262 delay buffers
     register latency 208.5 to 4171.6 ps, mean 3803.8 ps

  Views are now written from a database with its tree, and the final run uses
  the partition's own views (insertion 162.6 ps early, 247.4 ps late, at SS).
- The bank SRAMs were first hung on branch nets, which the wire to each SRAM
  slowed, and every leaf below them with it: the latest register went from
  537 to 653 ps. They now join leaf nets only.
- The sensor's leaves reached 227 ps of slew at SS, because the reset
  synchronisers stood in the die's corners (run 02).

Repair runs at SS and FF together, with the scan enable free so that the
shift paths get their hold buffers, first on placement parasitics and then on
those of a global route.

.. list-table::
   :header-rows: 1

   * - Figure at SS, after repair
     - Interim views
     - Final views
   * - Register latency (both clocks)
     - 193.6 to 563.7 ps, mean 506.6 ps
     - 198.0 to 494.2 ps, mean 433.0 ps
   * - Partition registers against that mean
     - -16.6 to +9.1 ps
     - -11.5 to +3.5 ps
   * - Bank SRAM clock pins against that mean
     - 40 to 92 ps late
     - 29 to 72 ps late
   * - Setup, SS and FF
     - -7.4 ps and +134.3 ps
     - +11.1 ps and +128.0 ps
   * - Hold, SS and FF
     - +13.2 ps and +4.9 ps
     - +5.8 ps and +5.2 ps
   * - Cells, SLVT share
     - 14,270, 0.1%
     - 14,068, 0.1%

The bank SRAMs see the clock later than intended: the leaves near the banks
are the tree's latest, so no leaf within 20 um of a bank reaches the early
target. Hold at the SRAM inputs is met by hold buffers in the gaps that the
floorplan leaves west of each column.
