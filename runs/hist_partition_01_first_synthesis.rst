hist_partition run 01: first synthesis and placement
=====================================================

The first full-size synthesis of the partition, with every lane, the merge
chain and the pass slice in, gave 9,944 standard cells and the eight lane
memories:

.. code-block:: text

   standard cells            9944
     flops                   1721
     clock gates                1
     buffers, inverters      1319
     logic                   6901
   macros                       8
     RVT                     9244  93.0%
     LVT                      700   7.0%

The plan estimated about 19,000 cells. The difference is in the logic, not in
the function: the lane is 180 flops and an increment, and the merge chain and
pass slice are plain registers and adders. The measured count stays as the
partition's planned size, and the die is sized from it.

ABC's stock script built the lane's carry as a chain of OR3 gates, about
990 ps from the memory clock to the forward register at SS before wires. The project's
own delay script (strash, syn2, if, synch2, nf) gave about 740 ps for 7% more
cell area, so the flow uses it.

Placement at 54% gave a die of 192.672 x 32.4 um (54.9% with taps). With ideal
clocks at SS the worst setup slack was +17.8 ps, on ``lit_out_ready`` to the
east buffer's head registers (650 ps input budget), and the lane loop had
+184 ps. Hold was -6.9 ps on the scan inputs, left for repair after the tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 01
   * - Cells at synthesis
     - 9,944
   * - Die
     - 192.672 x 32.4 um
   * - Utilisation
     - 54.9%
   * - Worst setup, SS, ideal clocks
     - +17.8 ps
   * - Global placement overflow
     - 0.0986

Not checked in this run: clock tree, routing, IR drop.
