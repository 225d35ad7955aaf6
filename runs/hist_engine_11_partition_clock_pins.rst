hist_engine run 11: one clock edge at the four partition pins
==============================================================

Run 11 took the top through a full run with the scripts of commit 8b9dd14,
in a folder of its own with ``THREADS=6``. The partition was partition run
07's layout from run 09's clean build, with its timing views written again
for the new clock edge. It is no clean run, and its sign-off run was stopped
once its layout had been superseded.

What changed
------------

**Partition clock pins.** One timing model of the partition serves all four
instances and assumes one edge at its clock pin, but the tree builder's macro
tree drove the pins with edges from 31.5 to 71.8 ps at SS (run 07). Each pin
now has a buffer of its own on the band's row nearest it, in place of the
tree buffer that reached it: a BUFx16f for the two pins that lie across a
partition from the band (32.7 and 33.0 um of wire), a BUFx4f for the two that
face it. Trials at global route on run 09's tree chose the pair: two BUFx16f
gave 12.4 to 20.8 ps at SS, a BUFx16f and a BUFx4 20.2 to 26.6 ps, and a
BUFx16f and a BUFx4f 20.2 to 22.4 ps. Driven from the pin's own net, as
first tried, the buffers put the partitions' registers 7 to 27 ps after the
top's registers' mean and the setup slack at the end of the tree stage at
-14.4 ps; driven from ahead of the tree buffer, the partitions' registers
stand 7.4 to 17.6 ps before the mean (12.4 to 29.6 ps in run 09).

At the pins, on the final layout and the flow's own extraction:

.. list-table::
   :header-rows: 1

   * - Corner
     - u_partition_0
     - u_partition_1
     - u_partition_2
     - u_partition_3
     - Model's edge
   * - SS
     - 19.4 ps
     - 21.8 ps
     - 21.9 ps
     - 19.3 ps
     - 21 ps
   * - TT
     - 15.0 ps
     - 14.7 ps
     - 14.7 ps
     - 15.1 ps
     - 15 ps
   * - FF
     - 13.1 ps
     - 11.2 ps
     - 11.1 ps
     - 13.2 ps
     - 13 ps

**ECO.** A net driven by a partition output and over 280 ps at SS got a
buffer on the row nearest the partition's pin (``merge_data[244]`` at
297.4 ps), and detailed routing in the ECO stops at 16 iterations and routes
the nets of any violation left again. A trial of the first on run 10's
layout buffered ``merge_data[68]`` (341.1 ps), and its detailed route held
one spacing marker at a partition's west edge from the 4th iteration to the
64th, 30 minutes, which led to the second. That trial gave no database: the
ECO script was edited while it ran, and the tool, which reads a script as it
goes, stopped with an error after routing.

Results
-------

The ECO added 84 hold buffers and one slew buffer and routed 156 nets again,
clean after 4 iterations. Sign-off ran up to gate simulation and was then
stopped; every check that ran passed but electrical:

.. code-block:: text

   fail slew/func/SS: 7 pins over; worst eco_hold_813402/A 0.4031 ns (at most 0.32), eco_hold_423363/A 0.384 ns (at most 0.32)

All seven pins are on nets that a partition drives, six merge inputs from P3
and P0 and the slew buffer's input. Before the ECO the same nets read 46 to
93 ps at their registers (297.4 ps at the repeater of ``merge_data[244]``).
The ECO put a hold buffer at each net's far end, for endpoints whose hold
slack at FF was 8.2 to 15.0 ps, under the 15 ps margin but met, and the
incremental global router, which the top's own global route does not use,
took the nets round the partitions: a trial of the same edits on the
pre-ECO database read 359 to 610 ps at SS on five of the seven nets at
global route, the same with and without the top's layer adjustments. The ECO now leaves every net that a
partition drives as routed where its endpoint meets hold, and the slew
buffer acts only over the kit's 320 ps (commit 7b3fc8b).

Setup at SS read +5.0 ps at ``u_merge_adder.input_data_q[50]`` (the ECO had
sized one cell on it from -0.8 ps), and hold at FF +10.8 ps at a bank SRAM
address.

View check
----------

With the models written as before, 9 items failed (14 in run 10): arcs
through the partitions up to 16.7 ps off flat timing at SS (``scan_in[3]``
setup) and 9.4 ps on the west stream, and ``scan_out[8]`` 7.1 ps early at SS
and 8.0 ps at FF. The partition's model now holds the clock edge, but its
setup and hold are scalars taken at one data edge, while the top delivers
each instance's inputs with edges of its own. The block's model is now
written in ``sta`` from flat timing of both levels' netlists and SPEF; on
this run's views the check then failed 2 items, ``scan_out[8]`` alone, and
every arc through a partition agreed within 0.4 ps.

``scan_out[8]`` is driven by the buffer that scan stitching put beside the
chain's last register, 27.8 fF of wire from the north edge, with a 124 ps
edge at the pin at SS, which the model's output arcs do not follow. The top's
port buffer step now moves such a buffer to its pin like every other port
buffer (commit 7b3fc8b).
