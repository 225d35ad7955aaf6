Integration notes
=================

``hist_engine`` is a hard block of 217.782 x 154.44 um in ASAP7, built for
1.0 GHz at SS. It holds four copies of the hardened partition
``hist_partition`` and a band with the merge adder, the histogram banks, the
cost unit, the register file and the power-management sensor ``pm_sensor``.
The literal stream enters on the west edge and leaves on the east edge, and
the register port, both clocks, both resets, the sensor alarm and scan sit on
the north edge. The interface note specifies the ports and registers cycle by
cycle, and the plan gives the floorplan and clocking behind them.

These notes go with release 1.1.1, commit 809a536, built and signed off by
one clean ``make signoff`` from a fresh clone (top run 30) and handed over by
``make handoff`` (see the release notes). Release 1.1.1 is release 1.1 with
``SENSOR_READING`` mended by an ECO on its routed top, which replaced two
cells and kept every pin, the outline and every other placed cell. Release
1.1 is release 1.0 with the register ``SYMBOLS`` added the same way and with
an early timing model beside each late one. Figures below name the run that
made them: the boundary timing, the drop, the power and the view check come
from the release 1.1.1 run, and the pin positions from top run 07, which
every release repeats exactly. Clock arrivals name top run 07.

Hand-off views
--------------

From a clean checkout, ``make hist_partition-final`` and
``make hist_engine-gds`` build both levels, and ``make handoff`` copies every
view that integration takes into ``build/handoff/``. It writes
``MANIFEST.txt`` there, with the commit, the notes below, and the sha256 and
source of each file. ``make handoff-check`` then checks the copies as
integration reads them (see Verification of the views).

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - File
     - Content
   * - ``hist_engine.gds``
     - Layout with the four partitions merged in. The cells of the SRAMs and
       of ``pm_sensor`` are empty, and the power-management team's sensor
       layout goes into the cell ``pm_sensor``.
   * - ``hist_engine.lef``
     - Abstract with the pins below. Every layer from M1 to M9 is obstructed
       over the whole block, so nothing of the chip is routed across it.
   * - ``hist_engine_{slow,typical,fast}.lib``
     - Late timing model at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
       (0.77 V, 0 C), see Timing models.
   * - ``hist_engine_{slow,typical,fast}_early.lib``
     - Early timing model of the same corner, read with the late one as the
       min and max library of one cell.
   * - ``hist_engine.v``, ``hist_partition.v``
     - Final netlists. The top instantiates ``hist_partition`` four times as
       ``u_partition_0`` (north) to ``u_partition_3`` (south).
   * - ``hist_engine.spef``, ``hist_partition.spef``
     - Parasitics. The kit's extraction rules have one corner, so each file
       serves SS, TT and FF. Flat timing reads the top's file, and the
       partition's with ``-path`` for each of the four instances.
   * - ``hist_engine.{func,shift,common}.sdc``
     - The block's constraints by mode. Each mode's file sources the common
       one beside it.
   * - ``hist_partition.*``
     - The same views of the partition, for flat timing and for an ECO.
   * - ``pm_sensor.lef``, ``pm_sensor_{slow,typical,fast}.lib``,
       ``pm_sensor.sv``, ``pm_sensor_stimulus.sv``
     - The sensor views that the project wrote from the power-management team's
       figures. The simulation model reads its readings and alarm from the
       package in ``pm_sensor_stimulus.sv``.
   * - ``fakeram7_64x28.sv``, ``fakeregfile_64x64.sv``
     - Simulation models of the two SRAMs, which the netlists need. Their LEF
       and Liberty are the kit's.

The constraints source ``sdc.tcl`` of the sign-off command
(``/opt/signoff/sdc.tcl``) for ``at_mean_arrival``, which returns the
register nearest the mean clock arrival as the reference of every port delay.
A chip flow without that file needs the same reference pins, or its own
constraints at the block's boundary.

The top's sign-off configuration compares the committed sensor views with
what their generators write again, so ``make pm_sensor-views`` runs before
the top's sign-off run.

Outline and pins
----------------

The abstract is 217.782 x 154.44 um, class BLOCK. ASAP7 is a FinFET process,
so the block may be mirrored but never turned by 90 degrees, and a mirror
about the vertical axis swaps the stream edges. Signal pins are 0.024 um wide
and reach 0.084 um into the block, the stream data pins and ``core_clk``
0.1 um.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Edge
     - Layer
     - Ports
   * - west
     - M4
     - ``lit_in_valid``, ``lit_in_data``, ``lit_in_ready``
   * - east
     - M4
     - ``lit_out_valid``, ``lit_out_data``, ``lit_out_ready``, ``hist_valid``,
       ``hist_data``, ``hist_ready``
   * - north
     - M5
     - ``core_clk``, ``core_rst_n``, ``sensor_clk``, ``sensor_rst_n``,
       ``reg_*``, ``sensor_alarm``, ``scan_en``, ``scan_in``, ``scan_out``
   * - south
     - none
     -
   * - full height
     - M9
     - ``VDD``, ``VSS``

Positions below are pin centres along their edge, from the south end of the
west and east edges and from the west end of the north edge, taken from the
routed top of top run 07 (``make handoff-pin-table`` writes the table again;
on the release run's database it writes the same table).
The stream slices of each partition lie level with that partition, and a
slice of the mirrored partitions P2 and P3 runs downwards. The pin placer
chose the order of the histogram, register and scan bits, and the abstract
gives each pin.

.. Generated by flow/pin_table.py from 6_final.odb. Do not edit by hand.

==========================  =====  =====  =========  =======  ====  ==========  ==========
Port                        Edge   Layer  From (um)  To (um)  Pins  Pitch (um)  Bit order
==========================  =====  =====  =========  =======  ====  ==========  ==========
``scan_in[6,4,2,0]``        north  M5     2.556      3.420    4     varies      mixed
``reg_wdata[31:0]``         north  M5     53.820     61.500   32    varies      mixed
``reg_ack``                 north  M5     55.356     55.356   1
``reg_rdata[31:0]``         north  M5     55.452     61.404   32    varies      mixed
``reg_addr[7:0]``           north  M5     55.740     61.020   8     varies      mixed
``reg_write``               north  M5     56.508     56.508   1
``reg_req``                 north  M5     57.180     57.180   1
``sensor_alarm``            north  M5     93.660     93.660   1
``sensor_clk``              north  M5     93.756     93.756   1
``sensor_rst_n``            north  M5     93.852     93.852   1
``scan_in[10:7,5,3,1]``     north  M5     104.988    106.716  7     varies      mixed
``scan_out[10:8,6,4,2,0]``  north  M5     106.044    106.812  7     varies      mixed
``core_clk``                north  M5     108.924    108.924  1
``scan_en``                 north  M5     109.980    109.980  1
``core_rst_n``              north  M5     110.076    110.076  1
``scan_out[7,5,3,1]``       north  M5     215.004    215.292  4     0.096       mixed
``lit_in_data[255:192]``    west   M4     0.972      28.188   64    0.432       descending
``lit_in_data[191:128]``    west   M4     33.372     60.588   64    0.432       descending
``lit_in_valid``            west   M4     88.572     88.572   1
``lit_in_ready``            west   M4     88.668     88.668   1
``lit_in_data[127:64]``     west   M4     91.692     118.908  64    0.432       ascending
``lit_in_data[63:0]``       west   M4     124.092    151.308  64    0.432       ascending
``lit_out_data[255:192]``   east   M4     0.972      28.188   64    0.432       descending
``lit_out_data[191:128]``   east   M4     33.372     60.588   64    0.432       descending
``lit_out_ready``           east   M4     62.652     62.652   1
``hist_data[95:0]``         east   M4     72.348     81.756   96    varies      mixed
``hist_ready``              east   M4     74.460     74.460   1
``hist_valid``              east   M4     79.548     79.548   1
``lit_out_valid``           east   M4     79.836     79.836   1
``lit_out_data[127:64]``    east   M4     91.692     118.908  64    0.432       ascending
``lit_out_data[63:0]``      east   M4     124.092    151.308  64    0.432       ascending
==========================  =====  =====  =========  =======  ====  ==========  ==========

Supply
------

The supply pins are M9 straps 1.6 um wide over the full height, ten for each
net, 21.6 um apart. The VDD straps start at x = 15.4 um and the VSS straps at
x = 4.6 um, so the two nets alternate every 10.8 um. The chip's grid joins
them from above or at their ends on the north and south edges, since M9 is
obstructed everywhere else.

The specification allows 2.5% of static drop on each rail and 1.5% at the
sensor's supply pins. The sign-off command feeds each net over its M9 straps,
so the figures below are the block's own drop. Adding the top's worst point
to the partition's worst point bounds the drop at a partition cell.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Drop
     - VDD
     - VSS
     - Run
   * - Top, against its 1.5% share
     - 1.35%
     - 1.09%
     - top run 30
   * - Partition, against its 1.0% share
     - 0.962%
     - 0.881%
     - partition run 07
   * - Partition cell, both levels
     - 2.31%
     - 1.97%
     -
   * - Left to the chip's grid of the 2.5%
     - 0.19% (1.3 mV)
     - 0.53% (3.7 mV)
     -
   * - Sensor supply pins, against 1.5%
     - 0.04% (0.26 mV)
     - 0.04% (0.31 mV)
     - top run 30

If the specification's 2.5% counts from the chip's bumps, the chip's grid may
drop no more than 1.3 mV on VDD up to the block's straps. The block draws
264.9 mW in the workload run (top run 30), about 380 mA at 0.7 V. That figure
adds 1.2 mW per lane SRAM to the power that its Liberty already gives, so it
is high.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Clock
     - ``func``
     - ``shift``
     - Notes
   * - ``core_clk``
     - 1.0 GHz
     - 200 MHz
     - enters at the middle of the north edge
   * - ``sensor_clk``
     - 50 MHz
     - 200 MHz
     - asynchronous to ``core_clk``, has its own tree

``scan_en`` selects the mode and is held at 0 in ``func``. Both modes use 30
ps of setup and 8 ps of hold uncertainty, 5% derates on cells and nets, and
10% on the SRAMs and the sensor, whose views are typical only. Where the top
is timed with the partition's model, the model's arcs take an early derate of
0.89 instead of 0.95: the partition's model holds each clock-to-output from
the late analysis, and the early analysis of the same path inside the
partition is 3.3 to 5.3% shorter (288 output edges of partition run 07 at SS,
TT and FF), so 0.95 times the worst ratio, 0.947, is 0.90, and 0.89 keeps one
point in hand. Flat timing times the partition's own cells and needs no such
derate.

The block's tree starts at the ``core_clk`` pin, so the clock reaches the
registers late. In flat timing of top run 07 with an ideal edge at the pin, the
mean arrival at the top's registers is 330 ps at SS and 186 ps at FF, and at
the partitions' registers 346 ps and 198 ps. The chip's tree should treat the
pin as a sink with that much insertion delay, so that the chip's registers
beside the block are clocked together with the block's. The worst clock edge
at a register pin of the top is 40.9 ps at TT in the sign-off run of top
run 30 (46.4 ps at SS in its flat timing), against the kit's 60 ps.

Budgets at the boundary
-----------------------

The block meets the specification's budgets, counted from the mean clock
arrival at its registers, and the chip must leave itself the rest of the
period on its side. Every input is taken as driven by a BUFx4_ASAP7_75t_R and
every output as loading 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Ports
     - Budget inside the block
     - Neighbour
   * - ``lit_in_*``
     - 400 ps
     - match finder, adjacent
   * - ``lit_out_*``, ``hist_*``
     - 450 ps
     - sequence path, table builder
   * - ``reg_*``, ``scan_in``, ``scan_out``
     - 550 ps
     - control hub, distant
   * - ``sensor_alarm``
     - 8 ns on ``sensor_clk``
     - power manager

The partition's own budgets are derived from the block's so that they hold in
each of the four places the partition takes. The worst place sets each one.
P0 and P3 reach the band over P1 and P2 on M7, about 45 um, and the scan pins
on the north edge reach P3 over 125 um of M7. The derivation uses SS estimates
of 65 ps for a register's clock to output, 35 ps for a lightly loaded buffer,
55 ps for a buffer with 10 fF, 40 ps for a gate, 30 ps for setup and 10 ps for
45 um of M7, plus 30 ps of offset between the partition's tree and the top's.
Each budget is rounded up to leave the top some margin.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Partition ports
     - Budget
     - What the top spends, worst place
   * - ``lit_in_data`` (in)
     - 500 ps
     - the block's 400 ps, port buffer, 3 um of wire and the offset, 465 ps
   * - ``lit_in_valid`` (in)
     - 600 ps
     - the block's 400 ps, port buffer, fan-out buffer, M7 and the offset,
       550 ps
   * - ``lit_out_ready`` (in)
     - 650 ps
     - the same on the block's 450 ps, 600 ps
   * - ``core_rst_n``, ``lit_in_ready``, ``lit_count_en``, ``merge_start``
       (in)
     - 250 ps
     - top register, the reset gate of ``lit_in_ready``, fan-out buffer, M7
       and the offset, 200 ps
   * - ``lit_out_data`` (out)
     - 600 ps
     - 3 um of wire, port buffer with the block's load, the block's 450 ps
       and the offset, 525 ps
   * - ``merge_busy``, ``merge_valid``, ``merge_data`` (out)
     - 500 ps
     - M7, a repeater, setup and the offset, 125 ps, and two gates more for
       ``merge_busy``. The partition's merge registers stand at the pins and
       need about 120 ps, so the rest of the period is split.
   * - ``scan_in``, ``scan_out``
     - 750 ps
     - the block's 550 ps, port buffer, repeater, 125 um of M7 and the
       offset, 710 ps

The partition's sign-off holds its side to these budgets, and flat timing of
both netlists closes the real paths of all four copies. In top run 07 the
functional mode met setup by 38.6 ps at SS and hold by 2.0 ps at FF, and shift
met setup by 2,256 ps and hold by 2.0 ps. The offset between the trees came
out at 16 ps at SS and 12 ps at FF (mean register arrivals above), inside the
30 ps allowed.

Timing models
-------------

Each corner has two Liberty files of the block, a late model
(``hist_engine_fast.lib``) and an early model (``hist_engine_fast_early.lib``),
and likewise for ``slow`` and ``typical``. Both are written in one ``sta``
session that loads that corner alone, from flat timing of both levels: the
top's final netlist and SPEF, with the partition's final netlist and SPEF read
under each of the four instances, and the functional constraints
(``flow/hist_engine/block_timing_model.tcl``). The flow turns
``set_driving_cell``, ``set_timing_derate`` and ``set_load`` into no-ops
while it reads those constraints, so no driving cell, derate or output load
is folded into the arcs. The clock tree's insertion delay is in every arc.
Arcs through a partition follow the partition's own cells at the clock and
data edges that the top delivers to each instance. The make function
``block_models`` writes the same pair, under the same names, from any folder
that holds a final netlist and SPEF of the top, such as an ECO's.

``write_timing_model`` writes the late model, whose clock-to-output arcs
hold the latest arrival at each pin. It takes them from the late analysis
only. The same session then writes the early model as a copy of the late one
in which every clock-to-output table is moved by the earliest arrival at its
pin less the latest, for rise and fall apart. Before it moves a table, the
session checks that the table gives back flat timing's latest arrival at the
pin's own load within 0.1 ps, and it stops otherwise. The early model's
output transition tables hold flat timing's earliest slew at the pin itself,
after the wire from the output buffer, at each table load. Each table load
less the pin's own load is set on the ports in an ``sta`` session of its
own, because OpenSTA keeps a driver's delays when its port's load changes
after timing. Below the pin's own load, which no chip can reach, the line
through the pin's own load and the next table load is extended to the
table load just below. We keep the rest of the file as it is:

- Setup and hold are the same in both files. The late analysis already sets
  each setup time from the latest data and the early analysis each hold time
  from the earliest.
- The late model's output transition tables hold the output buffer's own
  slew in the late analysis, before the wire to the pin, as
  ``write_timing_model`` writes them.
- The clock tree arcs are the same in both files.

The chip reads each corner's pair as the min and max library of one cell:

.. code-block:: tcl

   read_liberty -min hist_engine_fast_early.lib
   read_liberty -max hist_engine_fast.lib

OpenSTA then takes setup, the latest clock-to-output and the output
transitions of the max analysis from the late file, and hold, the earliest
clock-to-output and the transitions of the min analysis from the early
file. The two libraries are named ``hist_engine_fast`` and
``hist_engine_fast_early``, and both hold the cell ``hist_engine`` with the
same arcs. A flow that reads one
file per analysis should time setup against the late file and hold against
the early one. The late models written this way equal release 1.0's files
byte for byte.

The partition's own model, ``hist_partition_{slow,typical,fast}.lib``, is
written from the partition alone, for an ECO or another use of the partition;
the block's models do not read it. It holds the latest clock-to-output only,
like any file that ``write_timing_model`` writes. It assumes the edge that the
top's tree delivers at the partition's clock pin, 21 ps at SS, 15 ps at TT and
13 ps at FF: each of the four pins has a buffer of its own, placed and sized
so that the four see the same edge (19.3 to 21.9 ps at SS in top run 11,
against 31.5 to 71.8 ps from the tree builder's own macro tree in run 07). Its
setup and hold checks are scalars taken with ideal edges at the data pins.
Where the top delivers a slow edge to a partition input, as on the scan
inputs, which cross other partitions, the partition's model reads setup short:
written from the top with the partition's model, the block's model missed flat
timing by up to 16.7 ps at SS at ``scan_in[3]`` (top run 11).

Flat timing of both netlists gives these figures at the pins, with an ideal
edge at ``core_clk`` and at each input, 5 fF on each output, and neither
derate nor uncertainty (top run 30, the release 1.1.1 run, from the view
check's flat sessions,
written by ``make handoff-boundary-table``). Setup and hold are the time that
data must arrive before and stay after the clock edge at the ``core_clk``
pin. A negative setup time means that data may arrive after that edge.

.. Written by flow/boundary_table.py from build/handoff_check.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Inputs
     - Setup, SS
     - Hold, SS
     - Setup, FF
     - Hold, FF
   * - ``lit_in_valid``, ``lit_in_data``
     - 31.6 ps
     - 232.2 ps
     - 1.5 ps
     - 143.8 ps
   * - ``lit_out_ready``
     - 78.4 ps
     - 187.3 ps
     - 45.4 ps
     - 114.3 ps
   * - ``hist_ready``
     - 35.1 ps
     - 230.8 ps
     - 3.2 ps
     - 138.6 ps
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata[15:0]``
     - -78.5 ps
     - 241.6 ps
     - -31.7 ps
     - 146.2 ps
   * - ``scan_in[9:0]``
     - -53.7 ps
     - 231.9 ps
     - -45.5 ps
     - 132.3 ps
   * - ``scan_in[10]`` (``sensor_clk``)
     - 29.4 ps
     - 5.2 ps
     - 6.6 ps
     - 15.0 ps

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Outputs, clock to output
     - Latest, SS
     - Earliest, SS
     - Latest, FF
     - Earliest, FF
   * - ``lit_in_ready``
     - 769.9 ps
     - 578.9 ps
     - 432.4 ps
     - 314.4 ps
   * - ``lit_out_valid``, ``lit_out_data``
     - 626.2 ps
     - 514.6 ps
     - 349.3 ps
     - 275.4 ps
   * - ``hist_valid``, ``hist_data``
     - 566.7 ps
     - 491.0 ps
     - 300.0 ps
     - 260.3 ps
   * - ``reg_ack``, ``reg_rdata``
     - 699.2 ps
     - 457.7 ps
     - 436.1 ps
     - 250.8 ps
   * - ``scan_out[9:0]``
     - 670.4 ps
     - 532.8 ps
     - 366.5 ps
     - 284.3 ps
   * - ``scan_out[10]`` (``sensor_clk``)
     - 375.0 ps
     - 348.8 ps
     - 197.0 ps
     - 188.0 ps
   * - ``sensor_alarm`` (``sensor_clk``)
     - 410.2 ps
     - 366.4 ps
     - 212.9 ps
     - 190.7 ps

``reg_wdata[31:16]`` is not read. The resets need no timing from the chip,
since the block bounds their assertion to one core period and their
synchronisers retime the release (see Resets).

Each model must agree with these figures within 5 ps at every pin, in either
direction: the late model on setup and the latest clock-to-output, the early
model on hold and the earliest clock-to-output. ``make handoff-check`` gives
the models and flat timing the same conditions, so what differs is the
model's own error: a clock-to-output table interpolated over load, where a
wire follows the last cell. The
partition is repaired with 5 ps of hold margin, which covers what extraction
and flat timing take back from the flow's own figures, so the model may
differ from flat timing by as much. A larger error either hides a miss from
the chip (an optimistic hold or clock-to-output figure) or costs the chip
part of its period.

In the release run (top run 16), as in run 13, every item of the check
passed. Every arc through a partition agreed within 0.3 ps, and the largest
errors were at the register port's outputs, whose buffers stand in the band
and drive the wire to the north edge: ``reg_rdata[11]`` read 3.8 ps early at
SS and 4.8 ps at FF. Written
from the top with the partition's model, as before, the block's model had
missed by up to 16.7 ps (top run 11).

The pairs written from the release 1.0 build (top run 16) passed every item
as well. The late models gave the figures above. The early models agreed
within 0.5 ps everywhere but at the register port's outputs, where the same
wire makes ``reg_rdata[11]`` read 4.2 ps early at SS and 4.9 ps at FF, which
is on the safe side for hold. At ``reg_rdata[29]`` at FF the early model reads
248.5 ps against 250.5 ps in flat timing, where the late model alone gave
352.2 ps.

Where the early and late figures part
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The register port's outputs and ``lit_in_ready`` are gated with the core
reset (``reg_rdata = read_data_q & {32{reset_n}}``, ``reg_ack = ack_q &
reset_n`` and ``lit_in_ready = enable_q & block_open & reset_n``), and
``reset_n`` is the output of the core reset synchroniser, the register
``core_reset_n_reg``. At all 34 of these pins, at SS and at FF, the latest
path starts at ``core_reset_n_reg`` and runs through the reset's buffer tree
to the gate, and the earliest starts at the data register
(``u_register_file.read_data_q[n]_reg``, ``u_register_file.ack_q_reg`` or
``block_open_reg``). The two paths meet at that gate and share it and the
output buffer after it. The reset only changes when ``core_rst_n`` asserts or
its release comes through the synchroniser, but both are real arcs and the
models hold both ends.

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 12 42

   * - Pin, corner
     - Latest
     - Earliest
     - Spread
     - Where the late path loses time
   * - ``reg_rdata[29]``, FF
     - 354.3 ps
     - 250.5 ps
     - 103.8 ps
     - clock 37.8 ps later at ``core_reset_n_reg`` (215.2 against
       177.4 ps), four buffers (``place778``, ``rebuffer2238``,
       ``rebuffer2237``, ``place775``, 73.7 ps) to pin B of the NOR2
       ``_16146_``, which the data reaches 102.0 ps earlier
   * - ``reg_rdata[30]``, SS
     - 692.2 ps
     - 515.0 ps
     - 177.2 ps
     - clock 50.4 ps later, seven buffers from ``place778`` to ``wire1208``
       (208.8 ps) to the NOR2 ``_16145_``, reached 174.1 ps after the data
   * - ``lit_in_ready``, SS
     - 770.7 ps
     - 579.8 ps
     - 190.9 ps
     - clock 45.2 ps later than at ``block_open_reg``, four buffers and an
       inverter (``place778`` to ``_16139_``) to the AND3 ``_17421_``,
       reached 176.5 ps after the data

These are the widest spreads at a single pin: 190.9 ps at ``lit_in_ready``
and 177.2 ps on the register port at SS, and 150.1 ps on the register port
(``reg_rdata[30]``) and 117.8 ps at ``lit_in_ready`` at FF, in flat timing of
top run 16. No other output spreads by more than 45 ps (44.5 ps at
``sensor_alarm`` at SS). For one transition at one pin, the early model
moves a table by up to 187.6 ps at SS, 158.7 ps at TT and 150.0 ps at FF.

Resets
------

Each reset asserts asynchronously at its pin and is released through a
synchroniser, so the chip may release it at any time relative to the clock.
Each clears only its own domain, and both may be asserted alone or together at
any time.

.. list-table::
   :header-rows: 1
   :widths: 18 24 58

   * - Reset
     - Minimum length
     - Notes
   * - ``core_rst_n``
     - 64 ``core_clk`` cycles
     - ``core_clk`` must run. ``lit_in_ready`` and ``reg_ack`` fall at once.
       The length covers the synchroniser, the two reset registers in front
       of the partitions and three ``sensor_clk`` cycles. The lane memories
       are clear and ``lit_in_ready`` can rise 75 cycles after the cycle in
       which ``core_rst_n`` rises.
   * - ``sensor_rst_n``
     - 4 ``sensor_clk`` cycles
     - ``sensor_alarm`` falls at once, even with ``sensor_clk`` stopped. The
       other sensor-domain registers clear on ``sensor_clk`` edges.

At power-up, assert both resets, start both clocks, hold each reset for its
minimum length and release them in either order. Registers can be accessed
once the core domain is out of reset. The block sends the current
``CTRL.sensor_en`` and ``SENSOR_TRIM`` to the sensor after each reset, so the
sensor is set up whichever reset ends last. ``sensor_clk`` may stop and start
again at any time, with or without ``sensor_rst_n`` asserted, provided that it
runs for three cycles within each core reset. The core domain works on, and
transfers and readings wait for the clock.

Scan
----

There are eleven chains, each within one level and one clock domain. Each
flop of a chain inverts, so a chain of odd length inverts its data. The
lengths and inversions come from the stitched chain order and from a trace
of the final netlists of release 1.1.1, whose chains are release 1.1's (top
run 28).

.. list-table::
   :header-rows: 1
   :widths: 20 32 16 14 18

   * - ``scan_in``, ``scan_out`` bit
     - Flops
     - Clock
     - Length
     - Inverts
   * - 0, 2, 4, 6
     - P0, P1, P2, P3, first chain
     - ``core_clk``
     - 860
     - no
   * - 1, 3, 5, 7
     - P0, P1, P2, P3, second chain
     - ``core_clk``
     - 861
     - yes
   * - 8, 9
     - top level, core domain
     - ``core_clk``
     - 1,055
     - yes
   * - 10
     - top level, sensor domain
     - ``sensor_clk``
     - 34
     - no

The shift procedure, as run in the gate-level simulation of both final
netlists:

- Hold ``core_rst_n`` and ``sensor_rst_n`` high and ``scan_en`` at 1 for the
  whole load or unload.
- Run ``core_clk`` and ``sensor_clk`` at 200 MHz. The simulation ran them on
  the same edges.
- Change ``scan_in`` away from the rising edge (the simulation used the falling edge) and
  read ``scan_out`` before the next rising edge.
- A load or unload takes 1,055 shift cycles, 5.3 us. Shorter chains take
  leading fill bits.

In shift the sensor macro's clock is stopped and ``sensor_alarm`` is held low.
The SRAMs and the sensor are not scanned and have no bypass, so test patterns
must treat their outputs as unknown. Shift has been simulated, capture
has not.

Sensor
------

``pm_sensor`` (10 x 14 um) stands at R0 with its lower-left corner at
(83.904, 72.756) um, 20.1 um from the block's centre. A 4 um halo keeps cells
off it (an 18 x 22 um keep-out), and no signal of the block crosses it on M1
to M6. Its supply pins are on M5 and see 0.04% of drop. ``sensor_clk``,
``sensor_rst_n`` and ``sensor_alarm`` leave the north edge above it. Its cell
in the GDS is empty, and the power-management team's layout must be merged
there. The chip sees none of this, since the block's abstract obstructs every
layer.

Estimates
---------

These figures rest on the SRAMs' typical-only views (``fakeregfile_64x64``,
``fakeram7_64x28``, with 10% derates) or on the sensor views that the project wrote,
and are estimates:

- the slack of paths through the SRAMs inside the block, which are the
  partition's critical paths,
- the power (264.9 mW, top run 30) and the current drawn,
- every static drop figure above, the sensor's pins included,
- the timing of the sensor interface, whose views carry the same figures at
  every corner.

The timing at the block's pins does not pass through an SRAM.

Speed grade 1.2
---------------

Release 1.2 is a second speed grade of release 1.1.1 for a core clock of
833 ps (1.2 GHz) at SS, in the same slot. ``make handoff`` puts its views in
``grade_1200/`` of the hand-off folder, with the same names and a manifest of
their own. What the chip sees change between the grades:

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Item
     - Release 1.1.1
     - Release 1.2 grade
   * - Outline, pins, pin order and layers
     - 217.782 x 154.44 um
     - the same; the abstract's M7 and M8 obstructions follow the grade's
       denser and wider supply straps
   * - Core clock
     - 1.0 ns at SS
     - 0.833 ns at SS; ``sensor_clk``, shift and every port budget in ps
       unchanged, which the chip's neighbours must also keep
   * - Minimum core reset
     - 64 cycles
     - 77 cycles (three ``sensor_clk`` cycles at 833 ps and four more)
   * - ``lit_out_data``
     - a register
     - one of three registers chosen by a one-hot pointer, which changes only
       at a clock edge
   * - ``reg_rdata``, ``reg_ack``, ``lit_in_ready``
     - gated by the reset synchroniser's output
     - gated by copies of a third stage, released a cycle later; no port
       changes by it
   * - Timing models
     - written at 1 GHz
     - written at 833 ps from the grade's databases, early and late per
       corner as before
   * - Partition power, workload run
     - 58.5 mW
     - 70.1 mW (top run 30; estimates, typical-only SRAM views)
   * - Partition drop
     - 0.962% VDD, 0.88% VSS of its 1.0%
     - 1.02% VDD, 0.97% VSS of its 1.25% (top run 30)
   * - Top drop
     - 1.35% VDD, 1.09% VSS of its 1.5%
     - 1.07% VDD, 1.18% VSS of its 1.25% (top run 30), with M7 and M8 supply
       pairs every 2.7 um

The grade is not signed off: in the release 1.1.1 run (top run 30) its
partition passed sign-off, and its top missed setup by 80.9 ps at SS and the
slew limit on the merge outputs of P0 and P3, and its models of
``reg_rdata[14]`` read 13.3 ps off flat timing (see the plan, Release 1.2,
and ``signoff/pending``). ``make handoff`` writes the grade's views from
that top into ``build/handoff/grade_1200`` for early integration only; they
are not release 1.2.

Open items
----------

Release 1.1.1 (commit 809a536, top run 30) passed every sign-off check with
``--release`` at the partition, at release 1.0's top, at release 1.1's ECO and
at the mend, and every own check, so nothing below misses a bar. These items
stand with their figures:

- Thin margins: the partition's drop is 0.962% of its 1.0% share (partition
  run 07), and a partition cell's worst drop, top and partition added, 2.31%
  of 2.5% on VDD. Flat hold at FF is +5.9 ps (top run 30), at a scan input
  inside a partition; the partition's own setup is +15.3 ps at SS. The view check's
  largest errors, 4.8 ps in the late model and 4.9 ps in the early model,
  both at ``reg_rdata[11]`` at FF, are close to its 5 ps tolerance.
- Release 1.0's hand-off folder holds the late models only; release 1.1's
  and 1.1.1's hold both. The early models that top run 18 handed over hold the late
  model's output transitions, and the script now writes the early ones from
  flat timing (release notes, Hand-off correction). The late models'
  transitions are the output buffers' own. At the 25 register port outputs
  they are up to 31.1 ps (SS) and 35.2 ps (FF) faster than flat timing's
  latest slew at 5 fF, which the view check does not compare.
- The partition's own models hold the latest clock-to-output only, so the
  top's constraints derate them early by 0.89 (see Clocks and modes).
- The sensor's clock pin sees a 76.7 ps edge at SS in flat timing of the
  release 1.1 and 1.1.1 runs (47.7 ps at TT, within the kit's 60 ps there, and within
  its 320 ps slew limit at every corner). Release 1.0 gave 75.2 and 46.8 ps.
  The ECO did not change that net's wires, but its new nets cross and run
  under them and add 0.10 fF (1.732 to 1.831 fF) to the output of the
  sensor's ICGx1 clock gate, whose edge grows by about 14 ps per fF at SS
  (record of top run 18, Sensor clock edge).
- The sign-off command's DRC deck runs on a sample of the die's windows (71
  of 352 in the release 1.1 run, at release 1.0's top and at the ECO). Two
  further samples of 71 windows (seeds 2 and 3) passed on top run 15's GDS
  for release 1.0 and on top run 17's for release 1.1, whose DEF files equal
  the release runs'. The samples may overlap, and the rest of the die was
  not run through the deck.
- Power, drop and the paths through the SRAMs rest on typical-only views
  (see Estimates).
- The GDS holds empty cells for the SRAMs and the sensor; their layouts are
  merged by the chip.

Verification of the views
-------------------------

``make handoff-check`` runs ``checks/view_check.tcl`` on the hand-off folder.
It prints a PASS or FAIL line for each item and fails on any miss, and on any
session that does not run.

- The tech, kit and macro LEFs and the block's abstract are read into an
  empty OpenROAD session. The abstract must read without a warning, have the
  outline of the plan, hold exactly the netlist's port bits, put each pin on
  the edge and layer of the table under Outline and pins, carry ten M9 straps
  for each supply over the full height, and keep every shape inside the
  outline.
- Each Liberty file of the block (both models of each corner), the
  partition and the sensor is read by OpenSTA (``read_liberty``) and by Yosys
  (``read_liberty -lib``) without an error or a warning, and must name the
  voltage and temperature of its corner.
- Each corner's pair is read with ``read_liberty -min`` (early) and
  ``-max`` (late) and linked in a one-instance netlist. OpenSTA must not
  warn, and the two libraries must have different names and each hold the
  cell ``hist_engine``, since OpenSTA ignores a cell of another name without
  a warning.
- At SS and FF, the pair, read in the same way, is compared pin by pin with
  flat timing of both netlists and SPEF files, under the same constraints,
  against the 5 ps tolerance above. Setup and the latest clock-to-output
  come from the late model, hold, the earliest clock-to-output and the
  output transition at 5 fF from the early one. The late model's output
  transitions are not compared, and the check prints that.

Results by run, items failed (52 items with one model per corner, 70 with
the pairs, 82 with the early transitions):

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Views
     - Failed
     - What
   * - top run 07
     - 20
     - the outline, arcs through the partitions up to 21.1 ps off at SS, the
       output load counted twice (10.3 to 10.6 ps at SS)
   * - top run 10
     - 14
     - arcs through the partitions (clock pins at 31.5 to 71.8 ps of edge),
       ``scan_out[8]``
   * - top run 11
     - 9
     - arcs through the partitions (one edge at all four clock pins, but
       scalar checks at the partition's data pins), ``scan_out[8]``; 2 with
       the block's model written from flat timing
   * - top run 12
     - void
     - read run 11's SPEF with run 12's netlist (run 12 record)
   * - top run 13
     - 0
     - worst error 4.8 ps, ``reg_rdata[11]`` clock to output at FF
   * - top run 16 (release)
     - 0
     - worst error 4.8 ps, ``reg_rdata[11]`` clock to output at FF; arcs
       through the partitions within 0.3 ps
   * - top run 16, pairs
     - 0 of 70
     - worst error 4.9 ps, ``reg_rdata[11]`` earliest clock to output at FF;
       arcs through the partitions within 0.3 ps in both models
   * - top run 16, late model given as the early one
     - 15 of 70
     - the three pairs, and the earliest clock to output of every group at
       SS and FF, by 11.9 to 187.4 ps
   * - top run 18 (release 1.1), pairs
     - 0 of 70
     - worst error 4.9 ps, ``reg_rdata[11]`` earliest clock to output at FF,
       4.8 ps in the late model
   * - top run 18, its own pairs, early transitions compared
     - 2 of 82
     - the register port's early transition at SS and FF, 30.8 and 35.1 ps
       off at ``reg_rdata[28]``
   * - top run 18's database, corrected early models
     - 0 of 82
     - worst error 4.9 ps as above; early transitions within 0.8 ps
       (``reg_ack`` at SS)

Every Liberty file read cleanly in each. ``HANDOFF_CHECK_FROM`` on the make
command line points the check at another folder laid out as the hand-off,
which it then reads as it is, without writing the hand-off folder first.

With one model per corner, the check was seen to fail on a bad input, the FF
model handed over as the SS one (``HANDOFF_CHECK_MODELS`` on the make command
line). The Liberty item then fails with ``written for 0.77 V 0.0 C, not SS
(0.63 V 100 C)``, and every SS timing item fails, the register port among them
with a setup error of +75.5 ps and a clock-to-output error of -310.3 ps. A
copy of the hand-off folder with the FF model under the SS name, named by
``HANDOFF_CHECK_FROM``, fails in the same way (-315.2 ps with the new models),
and a folder that does not exist stops the check with an error.

``HANDOFF_CHECK_MODELS`` now lists the corner, the early model and the late
model of each corner. Given the late model of each corner in place of the
early one, the check failed 15 of 70 items. Each pair item failed, because
OpenSTA reads the same library twice (``Warning 1140 ... library
hist_engine_slow already exists``), and so did every earliest clock-to-output
item, worst at ``lit_in_ready`` at SS (767.2 ps against 579.8 ps in flat
timing) and on the register port at FF (``reg_rdata[30]``, 425.6 ps against
282.8 ps). With the right pair, all 70 items passed.

It does not judge the GDS, which the sign-off command checks, nor the
sensor's layout, which the project does not have.
