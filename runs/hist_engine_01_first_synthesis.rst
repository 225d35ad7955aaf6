hist_engine run 01: first synthesis, COST_LANES and placement
==============================================================

The top was synthesised at full size with the partitions as black boxes. With
``COST_LANES`` at 2 it gave 13,263 standard cells and 13 macros:

.. code-block:: text

   standard cells           13263
     flops                   2139
     clock gates                2
     buffers, inverters      1912
     logic                   9132
   macros                      13

The specification asks for ``COST_LANES`` (1 to 4) to bring the top nearest
15,000 cells. Unit synthesis of the top at each value gave 8,147, 10,860 and
16,272 mapped cells before buffering at 1, 2 and 4 lanes. Scaled by the flow's
ratio at 2 lanes (13,263 / 10,860), 4 lanes come to about 19,900 cells and
1 lane to about 9,900, so 2 lanes (13,263, and about 15,000 once the tree and
repair buffers are in) are nearest. ``COST_LANES`` stays at 2.

The cost unit needed more pipelining than planned to meet 1 GHz at SS: the log
lookup takes two stages, the multiplier two carry-save stages and a final add
split over two cycles, and the 44-bit accumulator runs as two 22-bit halves.
The cost pass still updates ``COST`` 140 cycles after the merge's last bank
write, against the specification's 512.

Placement with the partitions at 192.672 x 32.4 um gave a block of
195.75 x 168.48 um. The band is 31.32 um high, set by the east side of the
sensor, which holds the eight banks and must stay at 54% on its own. With ideal
clocks at SS the worst setup slack was +15.6 ps (``scan_out[8]``) and the
worst register path +82.6 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 01
   * - Cells at synthesis
     - 13,263
   * - Block
     - 195.75 x 168.48 um (1.16:1)
   * - Top utilisation, west and east of the sensor
     - 39.9% and 52.6%
   * - Worst setup, SS, ideal clocks
     - +15.6 ps
   * - Global placement overflow
     - 0.0999

The floorplan check failed on the aspect ratio (1.16 against about 3:2).
Four partitions 32.4 um high cannot give 3:2 at 54%, so the partition is to be
lowered to about 29.2 um, as close to its 28.0 um lane memories as the pins
allow, which gives a block of about 221 x 148 um.
