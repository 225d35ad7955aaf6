hist_engine run 02: placement from make, lower partitions
========================================================

Run 01 reached detailed placement only with hand edits. Plain
``make hist_engine-place`` now reproduces it, and the top was placed again
around the lowered partition (214.704 x 29.16 um, 106 rows).

Causes and fixes
----------------

- Synthesis. slang copied the localparams of the partition's generate blocks
  onto the black-box instances, and OpenSTA refused the netlist:

  .. code-block:: text

     hist_partition #(
       .EDGE_DISTANCE(32'b00000000000000000000000000000000),
       .GROUP(32'b00000000000000000000000000000000),
       .lane(32'b00000000000000000000000000000111)
     ) u_partition_0 (

  Synthesis now finds every parameter on a macro instance by query and
  removes it with ``setparam -unset`` before mapping. The netlist holds four
  plain ``hist_partition`` instances.
- The reset synchronisers map to ``DFFASRHQNx1``, which the shared don't-use
  list no longer bars (four in the netlist).
- The top's file list is read from ``design.json``.
- Placement takes the top's signal layers (M2 to M7) and legalisation its
  displacement limit from the level's settings, and the macro views are read
  per corner, so the top gets the partition's slow, typical and fast models.

Two placement faults showed once the partition shrank:

- 527 cells sat in the 2 um north margin, drawn toward the register port pins,
  and three merge registers there ended a clock leaf 100 ps later than the
  rest. Soft blockages now keep the global placer's logic out of the north and
  side margins, which hold only the port buffers.
- The global placer drew both reset synchronisers over the partitions, and
  legalisation put them in the die's corners, 100 um from their domains. The
  sensor clock's leaves then reached 227 ps of slew. The floorplan now fixes
  each pair in the band's top row under its reset pin.

Outline
-------

The band is the largest of three heights: 25.22 um for the top's cells and
banks at 54%, 24.16 um for the sensor's keep-out with eight rows, and
28.08 um for the east side at 54% on its own. It rounds to 29.16 um on the
row and track grid.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 01
     - Run 02
   * - Die
     - 195.75 x 168.48 um (1.16)
     - 217.782 x 154.44 um (1.41)
   * - Top utilisation, west and east of the sensor
     - 39.9% and 52.6%
     - 40.2% and 52.1%
   * - Cells in the north margin
     - (not counted)
     - 12 (was 527 before the soft blockages)
   * - Worst setup at SS, ideal clocks
     - +15.6 ps
     - -13.1 ps (``reg_rdata``, before repair)
   * - Global placement overflow
     - 0.0999
     - 0.195

The floorplan check passes all 35 items on the placed database. The partition
abstract and timing models are still interim, written by the top's flow from
the partition's own database.
