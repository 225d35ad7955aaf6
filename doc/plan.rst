hist_engine plan
================

``hist_engine`` is the literal-statistics histogram engine of one compression
pipe. It takes 32 literal bytes a cycle from the match finder, passes them
unchanged to the east at a fixed latency, counts every byte value per block,
and at each block end delivers the 256-entry histogram and its Shannon cost to
the table builder. The block is built in ASAP7 for 1.0 GHz at the SS corner
(0.63 V, 100 C) as four copies of one hardened partition, ``hist_partition``,
and a top level that holds the merge adder, two histogram banks, the cost unit,
the register file and the thermal and supply sensor. The ports, registers and
their cycle behaviour are specified in the interface note; this note covers how
the block is built. Figures marked (est.) are estimates from cell and macro
sizes and are replaced by measured ones in ``runs/``.

Data flow
---------

- The 256-bit beat is split by byte. Partition p takes bits 64p+63:64p and its
  lane l counts byte 8p+l.
- Each partition also carries its 64-bit slice from its west edge to its east
  edge. The east stream is the four slices side by side, so the wide stream
  never crosses the top level's band and never passes the sensor.
- After the last beat of a block the top starts a merge in all four partitions.
  Each partition reads and clears its eight lane memories, one word a cycle,
  and sends the sums to the top. The top adds the four partitions and writes the
  block histogram into one of two banks.
- The cost unit reads the bank first, then the histogram stream reads it as
  ``hist_ready`` allows. The bank is then free for the block after next.

Pass-through pipe
-----------------

The pipe has three stages (A at the west edge, B, C at the east edge) and a
three-entry buffer at the east end whose head register drives
``lit_out_data``. All stages advance on one enable, ``enable_q``, which is
``lit_out_ready`` registered twice (``ready_q`` at the east edge, then
``enable_q``). ``lit_in_ready`` is ``enable_q`` ANDed with the block-open bit and
the core reset synchroniser, so a beat is accepted exactly in the cycles in
which stage A loads. When nothing is accepted with ``enable_q`` high, stage A
loads an invalid beat. The block state never stops the pipe, so the latency is
four cycles at every point of a block, including its end.

The buffer needs three entries. A push needs ``enable_q`` and a pop needs
``lit_out_ready``, and ``enable_q`` in cycle k equals ``lit_out_ready`` in cycle
k-2. Summing pushes minus pops over any stretch in which the buffer stays
occupied gives at most ``ready(a-2) + ready(a-1) - ready(b-1) - ready(b)``
on top of the starting occupancy, and a stretch starts from at most one entry,
so the occupancy never exceeds three.

Each partition holds its own copy of ``ready_q``, ``enable_q`` and the buffer
control, fed by the same ports, and the top holds the same logic for the valid
bit alone. The copies are reset together apart from the two reset registers in
front of the partitions, and no beat is accepted until at least 64 cycles after
reset, so they agree whenever a valid beat is in the pipe.

Lane
----

Each of the 32 lanes owns a ``fakeregfile_64x64`` (1R1W, 8.36 x 28.0 um,
218 ps clock to read data, 50 ps setup and hold, typical view only). Word w
holds the 16-bit counters of symbols 4w to 4w+3.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - L0
     - West-edge register of byte and count bit (``lit_in_valid`` and
       ``lit_in_ready`` and the block's ``count_en``), loaded every cycle, so a
       beat held in a stall is counted once.
   * - L1
     - Read address sym[7:2] to the lane memory. Compare the word address
       with the one that L2 writes at the same edge.
   * - L2
     - Take the read data, or the forward register on a match. Select field
       sym[1:0], add one, write {4{count}} at sym[7:2] with that field's mask.
       Keep the whole merged word in the forward register.

The only hazard is a read in L1 of the word that L2 writes at the same edge.
The macro's read-during-write result is never used. One forward register is
enough because a write two or more cycles earlier has landed before the read
edge. The loop from the macro's read data through the forward mux, field select
and increment to its write port is the partition's critical path:
218 ps x 1.1 (typical-view derate) = 240 ps, about 60 ps of muxes, 120 ps of
increment, 40 ps of wire, 55 ps of setup and 30 ps of uncertainty, about
545 ps of 1,000 (est.).

``BLOCK_BEATS`` is at most 65535 and a lane sees one byte a beat, so no 16-bit
counter can overflow.

Merge
-----

- On ``merge_start`` each partition waits for its lanes' last write, then
  reads word a (0 to 63) of its lane memories and clears it with a full-mask
  write of zeros one cycle after the read, so no word is read at the edge at
  which it is written. The lanes read in three groups a cycle apart (lanes
  0, 1, 6 and 7, then 2 and 5, then 3 and 4), in step with the adder chain,
  so that no lane has to hold its read data.
- A pipelined adder chain along the lanes (0 to 3 and 7 to 4, meeting at the
  merge pins about 20 um east of the partition's centre) gives four 19-bit sums
  a cycle, 64 words in all. It sits behind a clock gate that is open only
  during a merge and in reset.
- The top registers the four merge buses, adds them into four 21-bit counts,
  writes word a of the bank and sums the counts into the block total N
  (21 bits), which is kept with the bank.
- A bank is four ``fakeram7_64x28`` (single port, 14.63 x 6.0 um). SRAM j holds
  the symbols with sym[1:0] = j, bits 27:21 written as zero. Block n goes into
  bank n mod 2.

Block-end stall, counted from the cycle c of the last beat: the lanes drain in
three cycles, the 64 reads start about cycle c+5, the last clear is written
about cycle c+69, and ``lit_in_ready`` rises about cycle c+71, about 70 cycles
against the specification's 80.

Partition interface
-------------------

The four partitions are identical and see only these ports. Inputs marked
"top register" come straight from a register of the top level.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 18 52

   * - Port
     - Dir
     - Width
     - Side
     - Function
   * - ``core_clk``
     - in
     - 1
     - south, middle
     - Core clock.
   * - ``core_rst_n``
     - in
     - 1
     - south
     - Synchronous reset, active low, top register. The partition registers
       it once more and resets from that copy.
   * - ``lit_in_data``
     - in
     - 64
     - west
     - The partition's slice of the beat. Lane l counts bits 8l+7:8l.
   * - ``lit_in_valid``
     - in
     - 1
     - south, west end
     - The block port.
   * - ``lit_in_ready``
     - in
     - 1
     - south, west end
     - The block's ``lit_in_ready``.
   * - ``lit_count_en``
     - in
     - 1
     - south, west end
     - Top register. Its value in a cycle is the ``count_en`` of a beat
       accepted in that cycle.
   * - ``lit_out_ready``
     - in
     - 1
     - south, east end
     - The block port.
   * - ``lit_out_data``
     - out
     - 64
     - east
     - Head of the slice's east buffer.
   * - ``merge_start``
     - in
     - 1
     - south, merge pins
     - One-cycle pulse, top register.
   * - ``merge_busy``
     - out
     - 1
     - south, merge pins
     - Register, 1 in reset.
   * - ``merge_valid``
     - out
     - 1
     - south, merge pins
     - Register, 0 in reset.
   * - ``merge_data``
     - out
     - 76
     - south, merge pins
     - Register. Sum j of word a (symbol 4a+j over the eight lanes, 19 bits)
       in bits 19j+18:19j.
   * - ``scan_en``, ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, out
     - 1, 2, 2
     - south
     - Scan shift. ``scan_out`` is low until the chains are stitched.

Partition timing, with ``merge_start`` high in cycle s:

- ``merge_start`` may be given in any cycle after the cycle of the block's last
  accepted beat. The partition itself waits for its lanes' last write.
- ``merge_valid`` is high in cycles s+8 to s+71, exactly 64 cycles, word 0
  first, and ``merge_data`` holds the sums of word a in cycle s+8+a.
- ``merge_busy`` is high from s+1 to s+69 and low from s+70. When it is low
  every word of every lane memory is zero and the lanes count again.
- After reset the lane memories are cleared by the same sweep. ``merge_busy``
  is high throughout and falls 70 cycles after ``core_rst_n`` rises at the
  partition's pin, and ``merge_valid`` stays low.
- The east stream follows the rules of the block's literal stream: latency
  four with ``lit_out_ready`` high, every beat in order, and
  ``lit_out_data`` equal to the accepted slice while the matching valid bit
  (kept by the top) is high.

Cost
----

The cost formula is given in the interface note. The unit reads
``COST_LANES`` counts a cycle (planned 2, accepted 1 to 4). Each lane finds the
leading one, looks up the 64-entry table ``hist_log_table`` (generated by
``model/gen_log_table.py``), forms c L(c) in a pipelined 21 x 17 multiplier and
adds it into a 44-bit accumulator. After the counts, N L(N) is formed by the
same datapath and the difference, shifted right by six, is written to
``COST``. The largest sum, N L(N) with N = 2,097,120, is below 2^38, so 44
bits leave margin and the 32-bit result cannot overflow. The pass takes
256 / ``COST_LANES`` cycles (128 at 2) plus its pipeline, against the
specification's 512. The unit sits behind a clock gate that is open only during
a pass and in reset.

``COST_LANES`` is 2. Top run 01 synthesised the top at 1, 2 and 4 lanes, and
2 brought it nearest the specification's estimate of about 15,000 cells. The
top's measured size is given under Size.

Histogram banks
---------------

A bank has one reader at a time: the cost pass first, never stalled, then the
histogram stream. A bank is free once both are done or disabled for the block.
Block n's bank is next written by block n+2's merge, so a merge waits for its
bank only when ``hist_ready`` has been held low for about two block lengths.
That is the only case in which the 80-cycle bound does not hold.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 18 22 22 20

   * - Clock
     - Port
     - ``func``
     - ``shift``
     - Relation
   * - ``core_clk``
     - ``core_clk``
     - 1.0 ns
     - 5.0 ns
     -
   * - ``sensor_clk``
     - ``sensor_clk``
     - 20.0 ns
     - 5.0 ns
     - asynchronous

Mode ``func`` holds ``scan_en`` at 0 and mode ``shift`` holds it at 1. Both
use 30 ps of setup and 8 ps of hold uncertainty, 5% derates early and late,
and 10% on the macros that have only a typical view. At the top, the
partition's timing model takes an early derate of 0.89 on its arcs, since a
model holds each clock-to-output delay from the late analysis only (derived in
the integration notes, Clocks and modes).

- Each domain has a reset synchroniser (two flops with asynchronous clear).
  ASAP7's scan flops have no asynchronous reset, so every other flop resets
  synchronously from the synchroniser's output.
- The top drives the partitions' ``core_rst_n`` from a register, and each
  partition registers it once more.
- Every clock gate is held open while its domain's reset is asserted, so the
  registers behind it are reset too.
- The minimum reset lengths and what each reset does alone are given in the
  interface note. The core minimum of 64 cycles is set by three ``sensor_clk``
  cycles (60 ns), during which an interrupted trim request is seen to fall in
  the sensor domain before the core may start a new transfer.

Clock-domain crossings
----------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Crossing
     - Scheme
   * - ``sensor_en`` and trim, core to sensor
     - Four-phase request and acknowledge. A write, or the end of either
       reset, sets a pending flag. With the handshake idle and a transfer
       pending, the core copies the values into a transfer register and raises
       the request. The synchronised request loads the sensor-side register.
       The transfer register has no reset and changes only when the handshake
       is idle, so an interrupted transfer completes with its own values or
       not at all.
   * - reading, sensor to core
     - Sensor-side holding register and a toggle. The synchronised toggle
       loads ``SENSOR_READING``.
   * - alarm, sensor to core
     - Two-flop synchroniser into ``ALARM``.
   * - sensor domain up, sensor to core
     - Two-flop synchroniser of the sensor reset synchroniser's output. It
       qualifies readings and the alarm and marks a transfer pending when the
       sensor domain leaves reset.
   * - ``core_rst_n``, ``sensor_rst_n``
     - One reset synchroniser for each domain.

The sensor domain captures ``reading`` and ``alarm`` on the rising edge of
``sensor_clk`` and drives ``enable`` and ``trim`` from falling-edge registers.
With outputs valid 3 ns after the macro's clock and inputs needing 4 ns of setup
and 1 ns of hold, that leaves about 6 ns of setup and 9 ns of hold margin at the
macro on a 20 ns period. The alarm is registered once and leaves on
``sensor_alarm`` within its 8 ns budget.

In ``shift`` the macro's clock pin is stopped by a clock gate whose enable is
the inverse of ``scan_en``, and ``sensor_alarm`` is forced low. The macro's
4 ns setup and 1 ns hold and the alarm's 8 ns budget cannot be met on a 5 ns
clock, and are constant by case analysis there.

Sensor macro
------------

``pm_sensor`` is known only by its figures: 10 x 14 um, signal pins on M4 on
its south edge, VDD and VSS on M5, 0.15 mA. The project writes its abstract (LEF with
M1 to M6 obstructed), its timing model (Liberty at SS, TT and FF, no power) and
its simulation model. It is placed in the top within 30 um of the block's
centre, keeps a 4 um halo free of cells, and no signal routes over it on M1 to
M6.

ASAP7 is a FinFET process, so a macro with transistors can be mirrored but
never turned by 90 degrees. The sensor is placed at R0, which with its halo
needs 18 um of width and 22 um of height in the top's band.

Size
----

The block is smaller than the specification's estimate. As placed it holds
58,438 standard cells and 41 macros, against about 91,000 cells and 41 macros.
The macros are as specified: eight lane SRAMs in each partition, and the eight
bank SRAMs and the sensor in the top. The outline below is derived from the
synthesised netlists, so it already rests on these figures.

.. list-table::
   :header-rows: 1
   :widths: 28 28 22 22

   * - Level
     - Specification's estimate
     - At synthesis
     - As placed
   * - ``hist_partition``
     - about 19,000 cells, 8 macros
     - 9,944 cells
     - 10,534 cells
   * - ``hist_engine``, top alone
     - about 15,000 cells, 9 macros
     - 13,256 cells
     - 16,302 cells
   * - Block, four partitions and the top
     - about 91,000 cells, 41 macros
     - 53,032 cells
     - 58,438 cells

The figures come from release 1.0 (commit 569425c). The top's are from top
run 16, and the partition's from partition run 07, which run 16 rebuilt with
the same figures. Cell counts leave out tap and fill cells, as the SLVT check
and the release note do. The tap cells add 1,892 in each partition and
2,888 in the top, 10,456 in the block.

Breakdown by unit
~~~~~~~~~~~~~~~~~

``make size-breakdown`` (``flow/synth_breakdown.py``) counts the cells of each
unit in the synthesised netlists and what placement, the clock tree and repair
added in the final ones. It fails if its totals differ from the synthesis
reports, cell type by cell type, or if the final netlist and DEF disagree.
It writes ``build/size_breakdown.rst``, and the tables below are its output
on the release 1.0 build of top run 16. Cells are sorted into units as
follows:

- A flop or macro goes by its instance name, which keeps the RTL hierarchy
  (``u_cost_unit.``, ``gen_lane[3].u_lane.``). Yosys names a flop after the
  net that it drives, which after flattening is sometimes the net's name in
  the parent or in the receiving module. A lane's ``merge_word`` flops, for
  example, are registers of the merge control. The script lists those names
  with the unit that holds the register.
- A cell without a name goes by the net that it drives, where that net kept
  a name, and otherwise to the unit of most of its loads. A tie goes to the
  unit higher in the table.
- A cell whose loads lead to more than one unit is counted once, as above,
  and also in the Shared column.
- A cell that fits no rule is counted as unassigned. There are none.

The lanes and their forwarding share most of their logic. About 1,800 cells,
the count select and the increment, feed both the word written to the lane
SRAM and the forward register, and most of them are counted in the lanes.
Forwarding alone holds 1,796 cells in each partition, and the lanes and
forwarding together 4,588, about 574 cells for each lane. The outputs of the
bank mux's read selection keep no name after synthesis, so its read cells are
counted in the cost unit and the histogram output, whose registers they load.

.. Written by make size-breakdown (flow/synth_breakdown.py) from build/.

``hist_partition`` at synthesis:

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Unit
     - Flops
     - Logic
     - Buffers, inverters
     - Standard cells
     - Shared
     - Macros
   * - Lanes
     - 280
     - 1,881
     - 402
     - 2,563
     - 1,585
     - 8
   * - Forwarding
     - 520
     - 1,336
     - 169
     - 2,025
     - 229
     - 0
   * - Merge control
     - 29
     - 27
     - 20
     - 76
     - 2
     - 0
   * - Merge chain
     - 500
     - 2,673
     - 415
     - 3,588
     - 4
     - 0
   * - Pass-through
     - 391
     - 985
     - 311
     - 1,687
     - 0
     - 0
   * - Reset
     - 1
     - 0
     - 0
     - 1
     - 0
     - 0
   * - Scan
     - 0
     - 2
     - 2
     - 4
     - 0
     - 0
   * - Unassigned
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - Total
     - 1,721
     - 6,904
     - 1,319
     - 9,944
     - 1,820
     - 8

``hist_engine`` at synthesis:

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Unit
     - Flops
     - Logic
     - Buffers, inverters
     - Standard cells
     - Shared
     - Macros
   * - Partitions
     - 0
     - 0
     - 0
     - 0
     - 0
     - 4
   * - Merge adder
     - 675
     - 2,355
     - 360
     - 3,390
     - 33
     - 0
   * - Banks and bank mux
     - 0
     - 123
     - 10
     - 133
     - 8
     - 8
   * - Cost unit
     - 937
     - 4,951
     - 1,088
     - 6,976
     - 13
     - 0
   * - Histogram output
     - 266
     - 1,065
     - 219
     - 1,550
     - 10
     - 0
   * - Register file
     - 88
     - 250
     - 66
     - 404
     - 24
     - 0
   * - Sensor interface
     - 86
     - 149
     - 97
     - 332
     - 2
     - 1
   * - Stream control
     - 8
     - 23
     - 13
     - 44
     - 2
     - 0
   * - Block control
     - 74
     - 278
     - 53
     - 405
     - 10
     - 0
   * - Resets
     - 5
     - 6
     - 5
     - 16
     - 0
     - 0
   * - Scan
     - 0
     - 3
     - 3
     - 6
     - 0
     - 0
   * - Unassigned
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - Total
     - 2,139
     - 9,203
     - 1,914
     - 13,256
     - 102
     - 13

Final layouts (fill cells left out):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Cells
     - ``hist_partition``
     - ``hist_engine``
     - Block, four partitions and the top
   * - Standard cells at synthesis
     - 9,944
     - 13,256
     - 53,032
   * - Synthesis cells removed
     - -399
     - -810
     - -2,406
   * - Clock tree buffers and inverters
     - 120
     - 244
     - 724
   * - Hold buffers
     - 179
     - 854
     - 1,570
   * - Port buffers
     - 215
     - 678
     - 1,538
   * - Repair buffers
     - 475
     - 2,080
     - 3,980
   * - Other added cells
     - 0
     - 0
     - 0
   * - Standard cells as placed
     - 10,534
     - 16,302
     - 58,438
   * - Tap cells, not counted above
     - 1,892
     - 2,888
     - 10,456

The added cells are identified by the names that the tools give them. The
synthesis cells removed are buffers that Yosys put in and the flow took out,
and the ties on ``scan_out`` that the stitched chains replace.

Where the estimate and the design part
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification gives totals only, so we compare by function. Every function
that it names has a unit with cells in the tables above, and the macro count
matches.

.. list-table::
   :header-rows: 1
   :widths: 46 30 24

   * - Function
     - Unit
     - Cells at synthesis
   * - Literal stream in and out, 32 bytes a cycle, valid and ready
     - Stream control (top)
     - 44
   * - Literals passed east unchanged at a fixed latency
     - Pass-through (each partition)
     - 4 x 1,687
   * - 32 byte lanes, each counting into its own 64x64 SRAM by
       read-modify-write through the write mask
     - Lanes
     - 4 x 2,563, 32 SRAMs
   * - Forwarding of in-flight words
     - Forwarding
     - 4 x 2,025
   * - Read and clear of the lane SRAMs at block end, sums sent four
       symbols a cycle
     - Merge control and merge chain
     - 4 x 3,664
   * - Sum of the four partitions and the block total N
     - Merge adder
     - 3,390
   * - Two ping-pong banks of four 64x28 SRAMs
     - Banks and bank mux
     - 133, 8 SRAMs
   * - Histogram stream east, 96 bits, four counts a beat
     - Histogram output
     - 1,550
   * - Shannon cost from a leading-zero count and a log table
     - Cost unit
     - 6,976
   * - Register port with block size, enables, sensor trim and results
     - Register file
     - 404
   * - Block length, merge start and bank ownership
     - Block control
     - 405
   * - Sensor readings, alarm and trim on the 50 MHz sensor clock
     - Sensor interface
     - 332, the sensor macro
   * - Resets of both clock domains
     - Reset (partition), resets (top)
     - 4 x 1, 16
   * - Scan shift
     - Scan
     - 4 x 4, 6

Scan adds almost nothing at synthesis because the flops are swapped for scan
flops one for one after synthesis and the chains are stitched after
placement.

The partition is 10,534 cells as placed, against about 19,000. The
specification does not say how its estimate was formed. These choices keep
the partition small:

- The logic around each lane SRAM is small. A lane has 35 flops in its
  three-stage pipe and 65 in its forward path, and about 574 cells with its
  logic.
- Forwarding is one 64-bit register, a 6-bit compare and a word select in each
  lane. One entry is enough because a write two or more cycles earlier has
  landed before the read edge (see Lane).
- The lane only ever adds one, so each carry is a wide AND of the bits below
  it rather than an adder.
- The clear at block end shares the lane's write path. A clear selects no
  field and writes the zero word through the same increment, and the merge
  address enters through the lane's own L1 address register.
- The merge chain adds in 17 to 19 bits, as wide as the sums of two to eight
  lanes need. The 21-bit counts are formed once, in the top.
- The pass-through holds data only. Of its 391 flops, 384 are the three
  stages, the two buffer entries and the head register. Its valid bit is kept
  once, in the top's stream control.

Placement adds 590 cells to the partition, mostly port and repair buffers.

The top is 13,256 cells at synthesis, under its estimate of about 15,000, and
16,302 as placed, 1,302 over it. The cost unit is over half of the top at
synthesis. Placement adds the buffering that the block-level wiring needs:
678 port buffers, 2,080 repair buffers on long and heavily loaded nets,
854 hold buffers and 244 clock tree cells, less the 810 synthesis cells that
the flow removed. The top alone is over its estimate, and the block as a whole
is 32,562 cells under.

Partitions and floorplan
------------------------

The partition is eight lane tiles west to east. Each tile is its lane memory at
R0 with the lane logic in the gap to its west, facing the memory's pins, so the
read-modify-write loop stays inside the tile. The pass-through runs along the
partition on M5 and M6 over the memories. Partition signals use M1 to M6.
Power is M1 rails, M2 followpins, M5 straps over the memory power pins and M6
straps that are the partition's supply pins.

The block, north to south: a 2 um margin for the north port buffers, P0 (R0),
a channel, P1 (R0), the top band, P2 (MX), a channel, P3 (MX). P1 and P2 face
the band with their south edges. The merge buses of P0 and P3 and every north
pin reach the band on M7 over P1 and P2, which use nothing above M6. Margins of
1.5 um on the west and east hold the stream port buffers. Channels between
partitions are plain (no cells) and at most 12 um wide.

West to east the band holds the stream control under ``lit_in_valid`` and
``lit_in_ready``, the register file under the register port, the cost unit,
the sensor with its halo, the sensor-domain logic, the merge adder about 20 um
east of the centre where the four buses land, the eight bank memories, and the
histogram output and ``lit_out_valid`` at the east end. The bank read bus to
the cost unit passes the sensor in the rows beside its halo. Keeping the sensor
and the adder about 40 um apart keeps the merge buses off the sensor. Each side
of the sensor is held to 54% utilisation on its own.

Top signals use M1 to M7. M8 and M9 carry only power: M7 straps join M8 to the
partitions' M6 pins and the block's supply pins are M9 straps.

Outline
~~~~~~~

The outline is fixed at RTL freeze and derived from the synthesised netlist
at 54% utilisation in the partition and in the top band, with every
size rounded up to the site width (0.054 um) and the row height (0.27 um).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Size
     - Derivation
   * - Partition height, 29.16 um
     - The 28.0 um lane memory with its 0.27 um keep-out and two rows under
       it gives 106 rows (28.62 um), plus a 0.27 um margin row at the north
       and south edges. A taller partition only adds rows that hold no logic
       (32.4 um made the block 1.16:1).
   * - Partition width, 214.704 um
     - 3,312.5 um2 of cells and lane memories (9,944 cells of 1,440 um2 and
       eight memories of 1,873 um2) at 54% need 6,134 um2 of core. Over
       28.62 um that is 214.3 um, which the eight tiles and the 4.32 um east
       strip round to 214.704 um (53.9%).
   * - Band height, 29.16 um
     - The largest of three needs, each rounded to two rows: the top's
       1,956 um2 of cells and 702 um2 of banks at 54% over the width
       (25.22 um), the sensor's 22 um keep-out with eight rows beside it
       for the bank read bus (24.16 um), and the east side, which holds the
       banks and stays at 54% on its own (28.08 um). The east side sets it.
   * - Block width, 217.782 um
     - The partition and a 1.5 um margin on each side for the stream port
       buffers.
   * - Block height, 154.44 um
     - Four partitions and the band (5 x 29.16 um), two plain channels of
       3.24 um, which put the partitions' pins on the top's tracks, and a
       2.16 um north margin for the north port buffers.

The block is 217.782 x 154.44 um, 1.41:1, against the specification's 3:2.
The east side sets the band's height, so the rest of the band is emptier.
After placement the floorplan check reads:

.. list-table::
   :header-rows: 1

   * - Region
     - Placed
     - Routed
     - Held to
   * - Partition core
     - 53.9%
     - 56.1%
     - 48.6% to 59.4%
   * - Band east of the sensor
     - 53.1%
     - 57.7%
     - 48.6% to 59.4%
   * - Band west of the sensor
     - 41.0%
     - 45.3%
     - at most 59.4%
   * - Top, band and margins
     - 43.1%
     - 48.2%
     - at most 59.4%

The placed and routed figures come from top run 09 and partition run 07.
The partition and the east side are held within a tenth of 54% either way.
The west side and the top as a whole only carry what the east side leaves, so
they are held from above.

Static IR drop is shared out as 1.5% in the top, which covers the sensor's
pins, and 1.0% in each partition. The specification's macro figures (32 x
1.2 mW plus 8 x 0.6 mW of SRAM and the sensor's 0.105 mW) give 43 mW of
macros. The sign-off command's power check reads more, since it adds the
1.2 mW to the internal power that the lane memory's Liberty already gives.
On the workload run a partition draws 58.5 mW, 53.8 mW of it in its lane
memories, and the block 264 mW (estimates, typical-only SRAM views).

Clock tree
----------

- ``core_clk`` enters at the middle of the north edge and drops on M7 to a root
  in the band. The top tree drives the four partition clock pins, the top's
  registers and the bank memories, and serves each partition pin early by the
  insertion delay that the partition's timing view gives.
- Each partition clock pin has a buffer of its own on the band's row nearest
  the pin, in place of the tree buffer that reached it: a BUFx4f for the two
  pins that face the band and a BUFx16f for the two across a partition from
  it, so that all four see the same edge (about 21 ps at SS, 15 ps at TT and
  13 ps at FF). The partition's timing model assumes that edge; with the
  tree builder's own macro tree the edges ranged from 31.5 to 71.8 ps at SS,
  and one model could not serve all four pins.
- In a partition the memory clock pins hang on a tap ahead of the register
  leaves, so that they see the clock about 40 ps early. That covers the
  macro's 50 ps input hold against the lane registers without chains of hold
  buffers, and costs nothing on the read-modify-write loop, which starts and
  ends on one macro clock.
- ``sensor_clk`` enters on the north edge above the sensor and has its own
  small tree.
- The top's tree is built to 54 ps of clock edge at every register and clock
  gate, a tenth under the kit's 60 ps at TT, at every corner, so that a
  changed placement cannot tip it over. Leaves hold at most 12 registers
  within 16 um, a leaf that still reads over 39 ps at SS on the placement
  estimate gets a larger buffer, and a clock gate left on a branch gets a
  buffer of its own. Flat timing holds the figure at SS, TT and FF.

Flow
----

The project's own Yosys and OpenROAD Tcl, one script per stage (synthesis, scan swap,
floorplan and macros, power grid, placement and chain stitching, clock tree,
repair, global route, detailed route, fill, ECO, GDS, timing views), each
writing a database that the next reads, driven by make. The partition is built
first and its views are written one corner per session, then the top. Scan
flops are swapped and chains stitched by the project's own odb script, because the
tool's scan insertion fails on ASAP7.

The ECO on the routed database, extracted, sizes cells for setup and puts a
hold buffer beside each endpoint short of the 15 ps margin, then routes the
changed nets again. At the top it leaves the nets that a partition drives as
routed where their endpoints meet hold, since the incremental router, unlike
the top's global route, does not keep them on M7 over the partitions. The
block's timing model is written from flat timing of both levels, one corner
per session; the partition's from the partition alone.

Scan chains
-----------

The eleven scan ports set the chains: two in each partition, two on
``core_clk`` in the top and one on ``sensor_clk``. Flops are split evenly
over a level's chains and stitched by location, so the lengths follow from the
flop counts.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops
     - Longest chain
     - One load at 200 MHz
   * - Partition, ``scan_in[1:0]`` inside each copy
     - 1,721
     - 861
     - 4.3 us
   * - Top, ``scan_in[9:8]`` on ``core_clk``
     - 2,092
     - 1,046
     - 5.2 us
   * - Top, ``scan_in[10]`` on ``sensor_clk``
     - 34
     - 34
     - 0.17 us

All chains shift together, so a load or unload takes 1,046 shift cycles,
5.2 us. Release 1.1 adds nine flops to each top core chain, 1,055 flops and
5.3 us (Release 1.1 below). The scan check fails on a chain longer than the figure above or on
chains of one clock that differ by more than two flops.

RTL freeze
----------

The RTL is frozen. Its last change came with the sensor acknowledge
qualification (commit 868810b), and the sign-off runs since then called for
no RTL change. Line and branch coverage are 100% at both levels, and CI runs
the coverage check from here on. The outline above and the die sizes below
are fixed with the freeze.

.. list-table::
   :header-rows: 1

   * - Level
     - Die width
     - Die height
     - Aspect
   * - ``hist_partition``
     - 214.704 um
     - 29.16 um
     - 7.36:1
   * - ``hist_engine``
     - 217.782 um
     - 154.44 um
     - 1.41:1

A later RTL change needs a reason from a report, a review finding or a
failing test, and is listed here with that reason.

- Release 1.1 adds ``SYMBOLS`` (interface note, Registers), because the
  specification gained the register. The change is the patch in ``eco/`` and
  leaves ``rtl/`` as release 1.0 froze it (Release 1.1 below).
- Release 1.1.1 makes two core-side registers of the sensor interface follow
  the sensor domain through a core reset, because a bench case read a reading
  from before the reset in ``SENSOR_READING``, marked valid. The change is a
  second patch in ``eco/`` (Release 1.1.1 below).

Release 1.1: SYMBOLS as an ECO
------------------------------

Release 1.1 adds the read-only register ``SYMBOLS`` at 0x24 (interface note,
Registers). The cost unit counts, in each count slot of the pass, the lanes
whose 21-bit count is not zero, into the 9-bit ``nonzero_count_q``, which the
pass start clears. ``SYMBOLS`` (``symbols_q``) takes that count on ``done``,
in the cycle that writes ``COST`` and ``COST_BLOCK``, and is reset with them.
The register file reads it at 0x24. Both registers sit behind the cost
unit's clock gate, which is open in every cycle of a pass and in reset.

The change is made as an ECO on release 1.0's routed top, so that release
1.0 stays buildable exactly as it was and the rest of the layout is kept:

- ``eco/symbols.patch`` holds every RTL, model, bench and directed-case change.
  ``make eco-src`` applies it to a copy of the sources in ``build/eco/src`` and
  writes ``build/eco/design.json`` with paths into that copy. ``make
  eco-synth`` runs the patched RTL through release 1.0's synthesis unchanged.
  Its netlist is the reference of the equivalence check.
- The stage ``eco/symbols_eco.tcl`` (``make eco``) starts from the 1.0 top's
  final database and writes the 1.1 database, netlist, DEF and chain order in
  ``build/eco``. ``make eco-gds`` and the 1.0 extraction script give its GDS
  and SPEF. The partition is untouched.
- ``signoff/hist_engine_eco.toml`` signs it off with the same limits file, a
  ``[frozen]`` table against the 1.0 final database, and the goals below.

Added logic
~~~~~~~~~~~

No tool computes a functional patch, so the added logic is derived from the
patched RTL by hand and written as ``eco/symbols_logic.v``, cut at nets that
release 1.0 already has:

- ``nonzero_count_q`` and ``symbols_q`` have the next-state functions of the
  patched RTL. Their inputs are the cost unit's registers (``count_q``, both
  lanes, ``valid_q[0]``, ``last_q[0]``, ``valid_q[7]``, ``last_q[7]``,
  ``cost_busy`` and ``bank_cost``), taken at the QN pins of their scan flops,
  and the core reset.
- The read data register's next state for bits 8:0 is release 1.0's next
  state ORed with ``symbols_q`` under a select. Release 1.0 reads 0 at 0x24,
  so the OR changes nothing at any other address. The select holds the same
  terms that gate every read: request, neither ack register, no write, core
  reset released, and the address 0x24.

``eco/map_logic.tcl`` maps this module on its own with the top's synthesis
settings (libraries, cell bars and ABC script), which gives 111 cells: 18
flops, 14 inverters on flop outputs and 79 gates. The ECO's equivalence and
RTL checks then hold the result to the patched RTL's synthesis and to the
patched RTL.

Placement, clock and scan
~~~~~~~~~~~~~~~~~~~~~~~~~

- Fill cells are removed, and each new cell starts at the mean position of
  the pins that it joins. Detailed placement then legalises the new cells into
  free sites with every release 1.0 cell locked, and fill is placed again
  after routing. No other 1.0 cell moves.
- The flops become ``SDFHx1`` scan flops named as in the patched RTL's
  synthesis (``u_cost_unit.nonzero_count_q[n]_reg`` and ``symbols[n]_reg``).
  Each joins the leaf of the cost unit's gated clock whose driver is nearest,
  at most two new flops on a leaf, so no leaf goes above 14 sinks.
- The core reset comes from the net of its buffer tree nearest to the read
  data registers, at ``reset_n``'s polarity.
- The nine western flops join the core chain on ``scan_in[8]`` and the nine
  eastern ones the chain on ``scan_in[9]``, each group as one run at the link
  of its chain that adds the least wire. Both core chains grow from 1,046 to
  1,055 flops, a load of 5.3 us at 200 MHz, and the sensor chain keeps 34. The
  scan checks of release 1.1 hold these lengths.
- Every endpoint that the patch drives or feeds is timed with placement
  parasitics, and one ``BUFx2`` goes beside each that falls short of the
  15 ps hold margin. Only the nets whose pins changed lose their wires and are
  routed again.

Goals
~~~~~

The ECO configuration bounds what the stage may change:

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - Figure
     - Bound
     - Derivation
   * - ``cells_added``
     - 131
     - 111 cells of the patch and at most one hold buffer at each of the 20
       scan links that the patch makes or moves (18 new flops' SI and the two
       flops after each run).
   * - ``cells_removed``
     - 0
     - Fill cells aside, which are placed again.
   * - ``cells_moved``
     - 0
     - Every 1.0 cell is locked during legalisation.
   * - ``nets_rerouted``
     - 270
     - At most 240 nets whose pins change: the patch's 102 nets and its 9
       read data outputs, up to 20 hold buffer nets, the 61 register outputs
       that the patch reads, release 1.0's 9 read data next-state nets, the
       reset net, up to 18 clock leaves and 18 scan-enable nets, and the two
       chain links where the runs go in. Another 30 allow for neighbours that
       the detailed router rips up and routes again to clear its violations
       (25 in top run 17).

Release 1.1.1: SENSOR_READING after a core reset
------------------------------------------------

The core side of the sensor interface watches two signals of the sensor
domain for a change: the reading toggle, which loads ``SENSOR_READING``, and
the sensor domain's up flag, whose rise leaves a transfer pending. Each is
compared with a copy one cycle old (``toggle_seen_q``, ``up_delay_q``), and
in release 1.1.1 both copies follow the synchronised signal in every cycle,
core reset included, so only a change seen after the reset counts. Release
1.1 cleared them in core reset while the sensor side kept its state: after
an odd number of readings ``SENSOR_READING`` then showed the last reading
from before the reset, marked valid, and with the sensor domain up a second
transfer followed the one that the reset leaves pending. No other core-side
register compares a sensor-domain signal with an earlier value of it. The
acknowledge and the alarm are used as levels.

The change is an ECO on release 1.1's routed top, made as release 1.1 was
made on release 1.0's:

- ``eco/reading.patch`` holds the RTL change and the bench steps that catch
  both faults (in the ``core_reset`` test). ``make reading-src`` applies
  ``eco/symbols.patch`` and then this patch to a copy of the sources in
  ``build/reading/src``, and ``make reading-synth`` runs release 1.0's
  synthesis on it, the reference of the equivalence check.
- In release 1.1 each register's next state is a NOR2 of the synchroniser's
  QN and the asserted core reset. The stage ``eco/reading_eco.tcl``
  (``make reading``) replaces each NOR2 by an ``INVx1`` of the same QN net at
  the NOR2's place, with every other cell locked, and routes again only the
  nets whose pins changed. ``make reading-gds`` and the extraction script give
  its GDS and SPEF. The partition, the chains and the clock tree are
  untouched.
- ``signoff/hist_engine_reading.toml`` signs it off with the same limits
  file, a ``[frozen]`` table against release 1.1's final database, and the
  goals below.

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - Figure
     - Bound
     - Derivation
   * - ``cells_added``
     - 2
     - One inverter for each register. The inverter's delay is about the
       NOR2's, so the paths keep their hold slack and get no buffer.
   * - ``cells_removed``
     - 2
     - The two NOR2s. The reset net that each read keeps its other loads.
   * - ``cells_moved``
     - 0
     - Every release 1.1 cell is locked during legalisation.
   * - ``nets_rerouted``
     - 20
     - At most six nets whose pins change (each register's D net, its
       synchroniser's QN net and the reset net that the NOR2 read), and up
       to 14 neighbours that the detailed router rips up and routes again
       (12 in top run 28).

Release 1.2: the 1,200 MHz grade
--------------------------------

Release 1.2 is a second speed grade of release 1.1.1: the same function, cycle
for cycle at every port, with ``core_clk`` at 833 ps at SS in ``func``. It
takes release 1.0's slot in the chip unchanged: the outlines, the pin sides,
order and positions, the 41 macros and the routing layers. The sensor clock,
the shift clock, every port budget in ps, the uncertainties, the latency of
four, the 80-cycle block-end stall and the 512-cycle cost pass stay as they
are. Releases 1.0 and 1.1 keep building from the same checkout, unchanged.

The grade builds in ``build/grade_1200`` with ``make GRADE=1200``, which
includes ``flow/grade_1200.mk`` ahead of the levels' settings. The levels keep
their names, so every stage, rule and own check serves the grade, and only
the settings that differ are overridden there. Its sources are a copy with
``eco/symbols.patch``, ``eco/reading.patch`` and ``grade/1200.patch`` applied
(``make GRADE=1200 grade-src``). Its constraints are
``constraints/hist_partition_1200.*.sdc`` and
``constraints/hist_engine_1200.*.sdc``, arranged as release 1.0's, and it is
signed off by ``signoff/hist_partition_1200.toml`` and
``signoff/hist_engine_1200.toml`` against the grade's limits files.

Paths at 833 ps
~~~~~~~~~~~~~~~

Release 1.0's routed databases, timed at SS with its constraints, give each
class of path the slack below at 1 GHz. Port budgets stay the same in ps, so
every class loses 167 ps. Partition classes come from the partition alone,
top classes from flat timing of both levels.

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 50

   * - Class (worst endpoint)
     - 1 GHz
     - 833 ps
     - Cause and the grade's answer
   * - Lane loop from the SRAM (``wdata_in``)
     - 195.4
     - 28.4
     - SRAM read 240 ps and the 16-bit increment 397 ps. Closes as it is.
   * - Lane loop from ``l2_match_q``
     - 117.0
     - -50.0
     - One buffer to 63 loads, and the SRAM write clock 74 ps ahead of the
       register's. Repair splits the load and swaps Vt (case 2).
   * - Merge chain
     - 249.6
     - 82.6
     - SRAM read and the 17-bit adder.
   * - Pass slice, inside
     - 366.0
     - 199.0
     -
   * - ``lit_in_data``, ``lit_in_valid`` into the partition
     - 127.4, 60.2
     - -39.6, -106.8
     - Partition alone against budgets with 50 ps spare; flat timing gives
       0.3 and -27.1. New budgets below.
   * - ``lit_out_ready`` into the east FIFO
     - 15.5
     - -151.5
     - Case 1.
   * - ``lit_out_data`` out of the partition
     - 122.0
     - -45.0
     - Partition alone; flat timing gives 71.7. New budget below.
   * - Scan ports of the partition and the block
     - 24.9 to 75.5
     - -142.1 to -91.5
     - Case 4.
   * - Merge adder, merge bus, bank writes (flat)
     - 170.6
     - 3.6
     - The first-word flag through six buffers and the 21-bit add.
   * - Cost unit (flat)
     - 209.8
     - 42.8
     - The column select through ten buffers.
   * - Histogram stream after ``hist_ready`` (flat)
     - 84.9
     - -82.1
     - The pop fans out through buffers to the output registers, 361 ps
       after the pin. Repair and placement by the east pins.
   * - Register port inputs (flat)
     - 107.5
     - -59.5
     - A long wire from the north edge and a hold buffer.
   * - ``reg_rdata``, ``reg_ack``, ``lit_in_ready`` (flat)
     - 39.6, 109.3, 114.3
     - -127.4, -57.7, -52.7
     - Case 3.
   * - Block control (flat)
     - 100.1
     - -66.9
     - The 32-bit ``block_count`` increment.
   * - Sensor crossings (flat, maximum delay)
     - 701.6
     - 534.6
     - One core period, 833 ps, still bounds each crossing with room.

Release 1.0 was placed and repaired for 1 GHz, so most negative figures above
close by repair and Vt at 833 ps without a change. Five do not.

1. ``lit_out_ready`` reaches the partitions through the top's port buffer
   and three repeaters (172.8 ps to P0's pin in flat timing), and in each
   partition its pop enabled all 192 flops of the shifting east FIFO through
   a tree of buffers (236.5 ps and 18.5 ps of setup). That is 428 ps against
   the 353 ps that the 450 ps budget leaves at 833 ps. A registered ready
   would change the port's behaviour, since a beat could be offered and taken
   twice when the ready falls and rises again. We compared two structures that
   keep it. A shifting FIFO whose next states are chosen by ``lit_out_ready``
   still puts 192 selects on it. A ring of three entries with a write pointer
   and read pointers puts 27 flops on it (eight copies of the 3-bit read
   pointer, one for each byte of ``lit_out_data``, the count and a non-empty
   flag). Its next states with and without a pop are settled before the
   ready arrives, and the ready selects between them in one kit AO22 cell at
   each flop (``rtl/hist_late_select.sv``), so the pin reaches each flop
   through an inverter, one buffer and that cell. Synthesis folded a plain
   select back into the pop logic, five gates deep, and a clock gate on the
   read pointers was clocked 148 ps ahead of the registers by the tree. The cost is a 3:1 AND-OR on each bit of
   ``lit_out_data`` behind a pointer that drives eight gates, about 40 ps on a
   path that used 220 ps in the partition and 54 ps in the top. The ring is
   the grade's structure, and the partition's budgets follow from it below.
2. The lane loop from ``l2_match_q`` left 184.8 ps at placement in release
   1.0 (17.8 ps at 833 ps) and 117.0 ps once routed, most of the loss being the
   SRAM's early write clock. Forwarding forbids a pipeline stage. The loop is
   budgeted at placement against ideal clocks with 60 ps kept for that skew,
   and closes by splitting ``l2_match_q``'s 63 loads and SLVT cells on its
   32 loops, which the Vt plan allows.
3. ``reg_rdata``, ``reg_ack`` and ``lit_in_ready`` are registers ANDed with
   the core reset synchroniser's output, which reaches the 34 gates through
   six or seven buffers of the synchronous reset tree (80 to 219 ps). The
   synchroniser gains a second last stage, loaded from the same first stage
   and cleared by the same pin, so it releases in the same cycle. The placer
   puts it beside the gates it drives, away from the tree. The interface's
   rule holds: each of these outputs is low in every cycle in which the
   core domain is in reset, since the copy falls as soon as ``core_rst_n``
   falls.
4. The scan ports carried their shift budgets in every mode. The partition's
   750 ps leaves 53 ps at 833 ps against about 65 ps of clock to output, and
   the block's ``scan_out`` path takes about 324 ps against 253 ps. The
   budgets stay as they were in ``shift`` (5 ns). In ``func`` the chains hold
   functional data and the chip reads no ``scan_out``, so ``scan_out`` takes
   a bound derived for 833 ps: 640 ps at the partition, which leaves a chain
   end 163 ps to its pin, and 450 ps at the block, the east stream's figure,
   which the path from P3's chain ends meets. ``scan_in`` keeps the same
   delays, and its setup is a false path in ``func``: with ``scan_en`` at 0
   no ``scan_in`` value reaches a register, which the sign-off equivalence
   check proves by holding the netlist, with ``scan_en`` at 0, to the RTL, in
   which ``scan_in`` drives nothing. Its hold check stays in both modes.
5. The static drop (Power grids below).

Partition budgets
~~~~~~~~~~~~~~~~~

The top's own delays on each path that crosses a partition's pins are the
same in ps as at 1 GHz. The 1 GHz budgets gave the top 50 ps more than the
derivation where they could. At 833 ps the partition cannot spare it, so the
budgets are the derivations themselves, and flat timing holds every path
whole.

.. list-table::
   :header-rows: 1
   :widths: 26 12 12 50

   * - Port
     - 1 GHz
     - 833 ps
     - Derivation
   * - ``lit_in_data``
     - 500
     - 470
     - Block 400, port buffer, 3 um, offset 30: 465. Release 1.0's flat
       timing reached the pins at 460 ps.
   * - ``lit_in_valid``
     - 600
     - 550
     - Block 400, port buffer, fan-out buffer, M7, offset: 550.
   * - ``lit_out_ready``
     - 650
     - 600, at least 15
     - Block 450, port buffer, fan-out buffer, M7, offset: 600. The
       partition keeps 203 ps, for an inverter, one buffer, the select and
       setup. The top reaches every pin through its port buffer and a
       repeater, so the earliest arrival is 15 ps, which spares the ring's
       flops hold buffers on the ready.
   * - ``lit_out_data``
     - 600
     - 540
     - 3 um, the port buffer with the block's load (54 ps in release 1.0's
       flat timing), block 450, offset: 534.
   * - ``core_rst_n``, ``lit_in_ready``, ``lit_count_en``, ``merge_start``
     - 250
     - 250
     - Top registers.
   * - ``merge_*``
     - 500
     - 500
     - M7, a repeater, setup and offset.
   * - ``scan_in``, ``scan_out`` in ``shift``
     - 750
     - 750, ``scan_in`` at least 15
     - Block 550, the port buffer, a repeater, 125 um of M7 to P3, offset.
       The earliest arrival at ``scan_in`` is the top's port buffer and a
       repeater.
   * - ``scan_in``, ``scan_out`` in ``func``
     - 750
     - 640
     - Case 4.

Vt plan
~~~~~~~

Synthesis maps to RVT and LVT for the 833 ps target, as release 1.0 did for
1 GHz, and flops, ties and clock buffers stay RVT. SLVT is left to repair,
which swaps cells on failing paths only, at placement (the grade repairs
setup there against ideal clocks), after the tree, at global route and in
the ECO. The specification allows 32% SLVT at each level. The grade works to
20% at each level before the last ECO, which keeps 12 points for it; a stage
that ends above 20% is read as a sign that its paths need a structural fix.

Clock trees
~~~~~~~~~~~

The trees are built as in release 1.0, to the same targets, since the edge
and skew figures are set by the kit and the sign-off command, not by the
period:

- Clock edge at every register and clock gate of the top at most 54 ps at
  SS, TT and FF, a tenth under the kit's 60 ps at TT.
- Port registers within 41.7 ps (5% of 833 ps) of the mean arrival, which
  the sign-off command holds at every corner.
- Partition insertion about 290 to 320 ps at SS, with the lane memories'
  clock pins 40 ps early. The top serves each partition pin early by that
  insertion, as the partition's timing view gives it.
- The tree builder puts the leaf buffers of the band's west half on rows
  near y = 68 um, 16 to 22 um from the register port's box, so the stray
  step, which moves a register whose leaf buffer stands over 32 um away to
  the nearest leaf, finds most of the box's registers. In the grade it
  gives a leaf at most 24 strays, and the rest get leaves of their own: one
  leaf had taken 106 of them, with a 239 ps edge (top run 24). A stray moves
  to a leaf whose buffer stands at most one cluster diameter (16 um) away:
  with moves of up to 24 um one leaf's 25 registers spread over 27 x 20 um,
  at 62.4 ps of edge at TT (top run 29).

Building and checking the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``grade/1200.patch`` holds the grade's RTL changes, cases 1 and 3, and the
  new file in both design lists. ``rtl/``, the 1 GHz constraints and flow
  settings, and the release 1.1 ECO are unchanged. ``equiv`` holds the
  grade's netlists to the patched RTL's synthesis and ``rtl`` the patched RTL
  to the locked bench.
- ``make GRADE=1200 formal-grade`` proves that the ring FIFO equals release
  1.0's east FIFO at the partition's port and that the port copy of the reset
  equals the synchroniser's output, and shows mutants of both failing
  (verification notes).
- Placement is judged first: placed timing at SS with scan flops, clock
  gates, OCV and uncertainty in, repaired against ideal clocks, within 5%
  of 833 ps at both levels before the tree. The flow after it is release
  1.0's, with the same scripted ECO on the routed database.
- The partition's merge pins lie under lane 4's SRAM, where its merge wires
  cross on M4 and M6, and its global route holds back 15% of those two
  layers in place of 25% (111 overflows there, none with it; partition run
  10). Its repairs leave at most 64 loads a net: a placement buffer with 123
  loads met the slew limit in the estimates and read 355 ps at FF once
  extracted (partition run 11).
- Every own check runs on the grade's final databases as on release 1.0's,
  with the grade's SDCs and chain lengths: 875 flops on each partition chain
  and 1,055, 1,055 and 34 at the top (the copy of the reset is not scanned,
  as the synchroniser's other stages are not).
- ``make signoff`` builds and signs off the grade beside release 1.0 and the
  release 1.1 ECO, and CI runs the grade's function checks and its early
  sign-off on both levels.

Register port
~~~~~~~~~~~~~

The register port's 75 pins stand on the north edge within 8 um (x 53.8 to
61.5 um), over the register file, which lies in the band at least 64 um
south, across P0 and P1. At 1 GHz its registers in the band had 100 ps to
spare. At 833 ps the port has 253 ps inside the block, and the first top
(run 20) spent it on the wire from the north pins to registers that
placement had put at the band's west end, 90 to 115 um away, and on hold
buffers at the far end of that wire: setup missed by 97 ps at SS.

The north margin beside the pins has only seven rows. With the registers
there (top run 21) the input registers' own outputs drove the long wires to
the write decode and read -1,293 ps before repair; with the read side alone
there (top run 22) its local nets, beside 75 pins within 8 um, were routed
through the band and back, and ``reg_rdata[29]`` read -319 ps after the
tree. The grade therefore takes the register port's registers
(``request_q``, ``write_q``, ``address_q``, ``write_data_q``, ``ack_q`` and
``read_data_q``), its four reset copies and the gates and buffers at
``reg_rdata`` and ``reg_ack`` into a box in the band's top rows below the
pins (x 40 to 76 um, y 84 to 90.7 um), each at the x of its pin, which
shortens every pin's wire to the 64 um crossing over P0 and P1. The ECO leaves
an endpoint over 30 um from its net's driver that meets hold as routed, and
gives one that misses a BUFx4 beside it: a BUFx2 beside the register took
169 ps at SS (top run 20), and buffers beside the drivers had the rerouted
wires go round the partitions (top runs 23 and 27). It also leaves as routed
an endpoint that meets hold with less than 40 ps of setup slack, about one
buffer's delay at SS: a BUFx2 beside ``address_q[4]``, which met hold at FF
by 11.3 ps with 27.6 ps to spare in setup, left it at -20.6 ps at sign-off
(top run 29).

The 59 wires from the pins down to the band use M7 over P0 and P1, where
8 um of M7 holds about as many free tracks as they need. The top's M7 pairs
keep 0.288 um straps in x 40 to 85 um for them (Power grids).

Power grids
~~~~~~~~~~~

The grade's limits split the 2.5% per rail as 1.25% in each partition and
1.25% at the top. Release 1.0 read 0.962% (VDD) and 0.88% (VSS) in the
partition and 1.35% and 1.09% at the top. Dynamic power follows the clock,
so at 1.2 GHz these become about 1.15%, 1.06%, 1.62% and 1.31% before any
SLVT leakage. Every percentage is of 0.70 V, the supply at the sign-off
command's power corner (TT). The partition fits with little margin and the top does not.

- Partition. The worst node is an SRAM's clock buffer (``clkbuf_sram_4``,
  6.74 mV at 1 GHz). Each lane memory's two clock pins load 50 fF through a
  BUFx16f in the top row west of the memory's keep-out, and the buffer drew
  its current along the M1 and M2 rails from an M5 pair 2 to 5 um away. The
  one buffer that stood under a pair (``clkbuf_sram_3``) read 1.16 mV. The
  grade's tree puts every such buffer centred under the nearest M5 pair west
  of its memory, which leaves the lane memories' own supply as the worst node,
  5.99 mV (0.86%) at 1 GHz and about 1.03% at 1.2 GHz. Six M6 pairs in place
  of five gained only 4% in release 1.0 (partition run 05), since the rails,
  not the straps, carried the drop.
- Top. An analysis of release 1.0's final top with OpenROAD's power-grid
  solver and the sign-off run's instance powers, outside the flow, splits
  the 7.38 mV at ``u_partition_3``'s supply as 4.62 mV along the partition's
  own M6 pins, 1.73 mV in M7, 0.75 mV in V6, 0.20 mV in V7 and 0.08 mV in
  V8, and nothing measurable in M8 and M9 (it reads 23 to 33% under the
  sign-off figure, so only its ratios are used). The drop analysis ties each
  partition pin shape to the partition at the shape's centre, so the
  current runs along the pins to those points, and what counts is how close
  the top's M7 and V6 land to them. Wider or more M9 straps gained about 1%.
- The same analysis reads 3.84 mV (VDD) and 4.64 mV (VSS) for M7 and M8
  pairs every 2.7 um with M7 straps of 0.288 um, which scale to about 0.84%
  and 1.06% at 1.2 GHz, and 0.78% and 0.84% with straps of 0.544 um. The
  sign-off command read 1.12% and 1.27% for the 0.288 um straps once the four
  partitions counted at their recorded 70.1 mW (top run 26), 1.2 times the
  analysis on VSS, so VSS missed its 1.25%. (Top run 20 had read 0.86% and
  0.87% with the partitions at no power.)
- The grade's top grid therefore puts the M7 pairs every 2.7 um at 0.416 um
  (0.288 um in two corridors, below) in
  place of every 5.4 um at 0.544 um, and the M8 pairs every 2.7 um at 0.85 um
  (the deck's spacing for that width is 0.5 um) in place of every 5.4 um at
  1.2 um. M9 stays at 21.6 um and 1.6 um. Between the two widths analysed,
  0.416 um, the kit's next M7 width, gives about 0.96% on VSS by the
  analysis and 1.15% at the sign-off ratio (est., by linear interpolation in
  width).
- Tracks. M2 to M6 are unchanged. M8 and M9 carry no signals. On M7 a
  0.416 um strap blocks about 8 tracks of 64 nm against 6 for a 0.288 um
  one. Where wires cross the partitions in a narrow column, that was too
  many: with 0.416 um straps everywhere global routing read -61.5 ps at SS
  on the register port's inputs (``reg_addr[7]`` went 135 um along M4 and
  down the west edge), and the merge buses of P0 and P3, which cross P1 and
  P2 at the partitions' merge pins (x 122.6 to 130.9 um), detoured 100 to
  150 um on M4 and M6 (top run 29). The pairs in x 40 to 85 um (the
  register port) and x 115 to 140 um (the merge pins) therefore keep
  0.288 um straps at the same places (``PDN_M7_CORRIDOR_UM``), and global
  routing with the first corridor read -13.6 ps. Even so the M7 tracks
  right over both pin columns stayed at capacity, and which wires fitted
  changed from run to run (-281.8 ps at global route in top run 30). The
  columns themselves (x 53 to 62.5 um and 121.5 to 132 um) therefore carry
  no M7 straps, which frees about 36 tracks in each, and the partitions'
  M6 pins there reach the straps on either side, at most 5 um away.
- Measured by the sign-off command at the top, with the partitions at
  70.1 mW: VDD 0.80% and VSS 0.85% with the first corridor (top run 29),
  1.07% and 1.18% with both (top run 30), and 1.15% and 1.22% with no
  straps over the pin columns (top run 31), 0.03 points inside the share.
- Measured by the sign-off command: the partition 1.02% (VDD) and 0.97%
  (VSS) (partition run 09).

Floorplan
~~~~~~~~~

The grade keeps release 1.0's outlines, rows, macro places, pins and
keep-outs, so the floorplan check holds the same items. Only its ceiling on
utilisation moves. The outline was fixed from 54% at RTL freeze, and the
partition and the band east of the sensor were held within a tenth of it
either way. At 833 ps repair and Vt swaps grow cells in the same rows: the
band east of the sensor already reads 58.5% routed in release 1.1, under the
59.4% ceiling. Vt swaps keep a cell's footprint, so only upsizing and
repair buffers add area. The grade holds the partition and the east band to
48.6% to 64.8% (54% and a fifth) and the west band and the top as a whole to
64.8% from above
(``CHECK_UTILISATION_CEILING_PCT`` in ``flow/grade_1200.mk``). Routing
decides whether the east band can carry it, so the grade's global route
is read for overflow there before detailed routing. The first runs
grew the cells far less than that: the partition's core reads 56.8% and the
band east of the sensor 58.5% routed (partition run 09, top run 20), against
56.1% and 58.5% in release 1.1. Global routing of the top left 146 overflows,
which detailed routing cleared.
