hist_engine interface
=====================

``hist_engine`` counts the literal bytes of a compression pipe and hands each
block's histogram and Shannon cost to the table builder. This note specifies
what is seen at its ports and registers, cycle by cycle, fully enough to verify
the block from it. Times are in cycles of ``core_clk`` unless a port belongs to
``sensor_clk``.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 8 62

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``core_clk``
     - in
     - 1
     - north
     - Core clock, 1.0 GHz in functional mode (1.2 GHz in the release 1.2 grade), 200 MHz in scan shift.
   * - ``core_rst_n``
     - in
     - 1
     - north
     - Core reset, active low, asserted asynchronously.
   * - ``sensor_clk``
     - in
     - 1
     - north
     - Sensor clock, 50 MHz, asynchronous to ``core_clk``.
   * - ``sensor_rst_n``
     - in
     - 1
     - north
     - Sensor-domain reset, active low, asserted asynchronously.
   * - ``lit_in_valid``
     - in
     - 1
     - west
     - Literal beat offered.
   * - ``lit_in_data``
     - in
     - 256
     - west
     - 32 literal bytes. Byte k is ``lit_in_data[8k+7:8k]``.
   * - ``lit_in_ready``
     - out
     - 1
     - west
     - Beat taken in a cycle with ``lit_in_valid`` and ``lit_in_ready`` high.
   * - ``lit_out_valid``
     - out
     - 1
     - east
     - Beat offered to the sequence path.
   * - ``lit_out_data``
     - out
     - 256
     - east
     - The accepted beat, unchanged.
   * - ``lit_out_ready``
     - in
     - 1
     - east
     - Downstream takes the beat in a cycle with valid and ready high.
   * - ``hist_valid``
     - out
     - 1
     - east
     - Histogram beat offered to the table builder.
   * - ``hist_data``
     - out
     - 96
     - east
     - Four counts. Count j sits zero-extended in ``hist_data[24j+23:24j]``.
   * - ``hist_ready``
     - in
     - 1
     - east
     - Table builder takes the beat.
   * - ``reg_req``
     - in
     - 1
     - north
     - Register request.
   * - ``reg_write``
     - in
     - 1
     - north
     - 1 for a write, 0 for a read.
   * - ``reg_addr``
     - in
     - 8
     - north
     - Byte address of a 32-bit register.
   * - ``reg_wdata``
     - in
     - 32
     - north
     - Write data.
   * - ``reg_ack``
     - out
     - 1
     - north
     - One-cycle acknowledge.
   * - ``reg_rdata``
     - out
     - 32
     - north
     - Read data in the ack cycle of a read, zero otherwise.
   * - ``sensor_alarm``
     - out
     - 1
     - north
     - Sensor alarm for the power manager, on ``sensor_clk``.
   * - ``scan_en``
     - in
     - 1
     - north
     - Scan shift enable. Held at 0 in functional mode.
   * - ``scan_in``
     - in
     - 11
     - north
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - 11
     - north
     - Scan chain outputs.

Every output comes straight from a register, apart from ``lit_in_ready``,
``reg_ack``, ``reg_rdata`` and ``sensor_alarm``, and in the release 1.2 grade
``lit_out_data``, which is one of three registers chosen by a one-hot read
pointer that changes only at a clock edge. Those are a register ANDed
with their domain's reset synchroniser output, which falls as soon as the
reset input falls, so none of them is high in a cycle in which its domain is
in reset. In the release 1.2 grade the core domain's three take copies of a
third synchroniser stage, which is cleared by the same pin and released one
cycle after the synchroniser's output. The registers behind the gates are
low in that cycle, so no output changes by it.

Port timing budgets (from the specification) are 400 ps on the west stream,
450 ps on the east stream and histogram, 550 ps on the register port and
8 ns on ``sensor_alarm`` against ``sensor_clk``. Every input is driven by a
BUFx4_ASAP7_75t_R and every output loads 5 fF.

Literal stream
--------------

The stream is a plain valid/ready interface on each side. The block never
drops, duplicates or reorders a beat, and ``lit_out_data`` equals the accepted
``lit_in_data``.

The pass-through pipe advances on one enable, which is ``lit_out_ready``
delayed by two registers. While ``lit_out_ready`` is high, a beat accepted in
cycle t is offered on ``lit_out_valid`` in cycle t+4, so the latency is four
cycles and does not change at block ends or merges. A stall delays a beat by
at most the number of cycles in which ``lit_out_ready`` was low from two cycles
before its acceptance until it leaves, and with ``lit_out_ready`` high
throughout the latency is exactly four again. A
three-entry buffer at the east end holds the beats that are in flight while a
stall travels back to the west edge. ``lit_out_valid`` and ``lit_out_data`` are
held while ``lit_out_valid`` is high and ``lit_out_ready`` is low.

``lit_in_ready`` is high when the pipe enable is high, a block is open, and
the core domain is out of reset. It is low in these cases:

- in the second cycle after each cycle in which ``lit_out_ready`` is low
  (the pipe holds),
- from the cycle after a block's last beat until the merge of that block has
  cleared the lane memories (at most 80 cycles after the block's last beat,
  whatever ``lit_out_ready`` does, see Blocks),
- while the lane memories are cleared after core reset, until
  ``STATUS.init`` ends 75 cycles after cycle R (see Register port),
- while core reset is asserted.

Blocks
------

A block starts with the first beat accepted while no block is active and ends
with its ``BLOCK_BEATS``-th accepted beat. Between blocks ``lit_in_ready`` can
be high with no block active.

The settings ``CTRL.count_en``, ``CTRL.cost_en``, ``CTRL.hist_en`` and
``BLOCK_BEATS`` are sampled for a block in the cycle of its first accepted beat.
A register write takes effect at the clock edge that begins its ack cycle, so
every write acknowledged in or before the cycle of the first beat applies to
that block, and later writes apply to the next one.

After the last beat of a block, ``lit_in_ready`` stays low while the lanes
drain and the four partitions read and clear their lane memories. Blocks
alternate between bank 0 and bank 1 in order. The merge of block n waits for
its bank only when the histogram of block n-2 in that bank has not been read
out yet, which happens only when ``hist_ready`` has been held low for about two
block lengths (block n+2 ends about 2 x (``BLOCK_BEATS`` + 70) cycles after
block n, and block n's stream can start about 200 cycles after its end, so the
stall must exceed about 2 x ``BLOCK_BEATS`` - 120 cycles, about 900 cycles at
512 beats). Apart from that case, the block end holds ``lit_in_ready`` low for
at most 80 cycles after the block's last beat, whatever ``lit_out_ready`` does.
After a bank wait, it holds ``lit_in_ready`` low for at most 80 cycles after
the bank is free.

A bank is free from the second cycle after its last histogram beat is taken.
With ``hist_en`` at 0 it is free from the first cycle in which ``COST`` holds
the block's cost, and with ``cost_en`` also at 0 from the first cycle in which
``BLOCK_COUNT`` holds the block's number.

A block with ``count_en`` at 0 still ends and merges. Its histogram is all
zero and its cost is 0.

Histogram stream
----------------

For each block with ``hist_en`` set, the block sends 64 beats in order. Beat i
carries the counts of symbols 4i to 4i+3, count j in ``hist_data[24j+23:24j]``.
Counts are at most 65535 x 32 = 2,097,120 and fit in 21 bits, so bits 23:21 of
each field are zero. ``hist_valid`` and ``hist_data`` are held while
``hist_valid`` is high and ``hist_ready`` is low. Blocks are streamed in the
order in which they ended. The stream of a block starts after its cost pass.

Cost
----

The cost of a block is N log2 N minus the sum of c log2 c over the 256 symbols,
where c is a symbol's count and N the block's total count. N is the sum of the
block's own counts, never ``BLOCK_BEATS``. The logarithm is formed as follows:

- L(0) = L(1) = 0.
- For c >= 1, p is the position of the leading one (0 to 20) and m is the six
  bits that follow it, filled with zeros on the right when p < 6.
- L(c) = 4096 p + T[m], where T[m] = round(4096 log2(1 + m/64)) and halves
  round up. T[0] = 0 and T[63] = 4050.
- f(c) = c L(c).

``COST`` = floor((f(N) - sum of f(c)) / 64), an unsigned 32-bit number with six
fractional bits. L is monotonic and every c is at most N, so the difference is
never negative. A block of one symbol, or with N = 0, has cost 0.

The cost pass reads the bank at ``COST_LANES`` counts per cycle (256 /
``COST_LANES`` cycles, ``COST_LANES`` = 2 in this design), is never stalled,
and updates ``COST`` and ``COST_BLOCK`` (and ``SYMBOLS`` from release 1.1) in
one cycle at most 512 cycles after the block's merge has ended. A block with
``cost_en`` at 0 leaves these registers unchanged.

Register port
-------------

A request is held stable (``reg_req``, ``reg_write``, ``reg_addr`` and
``reg_wdata``) from the cycle in which ``reg_req`` rises until the ack cycle.
``reg_req`` may fall in the ack cycle. If ``reg_req`` is first high in cycle
q, ``reg_ack`` is high in cycle q+2 for one cycle. A write takes effect at the
edge between q+1 and q+2. A read returns the register contents of cycle q+1
on ``reg_rdata`` in cycle q+2. ``reg_rdata`` is zero in every other cycle.

``reg_req`` still high in the cycle after the ack starts a new request, which
is acknowledged two cycles later, so back-to-back accesses take three cycles
each. Unmapped addresses, including every address that is not a multiple of
four, read zero, ignore writes and are acknowledged.
No request is taken while core reset is asserted, and a request that is in
flight when reset is asserted is dropped without an ack. The core leaves
reset two cycles after ``core_rst_n`` rises, through its reset synchroniser,
so a request that is high from cycle R (the cycle in which ``core_rst_n``
rises, which ends with the first ``core_clk`` edge that samples it high) is
taken two cycles later and acknowledged in cycle R+4. Requests meeting on
one register are served in order, so no two can collide.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 8 16 8 10 58

   * - Addr
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - CTRL
     - RW
     - 0x7
     - Bit 0 ``count_en``, bit 1 ``cost_en``, bit 2 ``hist_en``, bit 3
       ``sensor_en``. Bits 2:0 apply from the next block.
   * - 0x04
     - BLOCK_BEATS
     - RW
     - 512
     - Bits 15:0, block length in beats. A value below 512 is stored as 512.
       Applies from the next block.
   * - 0x08
     - SENSOR_TRIM
     - RW
     - 0x80
     - Bits 7:0, trim sent to the sensor.
   * - 0x0C
     - STATUS
     - RO
     - see below
     - Block and sensor state.
   * - 0x10
     - BLOCK_COUNT
     - RO
     - 0
     - Blocks merged since reset, 32 bits, wraps.
   * - 0x14
     - COST
     - RO
     - 0
     - Cost of the latest block whose cost pass finished.
   * - 0x18
     - COST_BLOCK
     - RO
     - 0
     - ``BLOCK_COUNT`` value of that block.
   * - 0x1C
     - SENSOR_READING
     - RO
     - 0
     - Bits 19:0 the latest reading, bit 31 valid.
   * - 0x20
     - ALARM
     - RW1C
     - 0
     - Bit 0 sticky alarm, cleared by writing 1. Bit 1 live alarm, read only.
   * - 0x24
     - SYMBOLS
     - RO
     - 0
     - From release 1.1. Bits 8:0, the number of symbol values (0 to 256)
       whose count in that block was not zero. In release 1.0, 0x24 is
       unmapped and reads 0.

Bits that the table does not name read 0 and ignore writes.

``BLOCK_COUNT`` increments in the cycle after the last bank write of a merge,
at most 80 cycles after the block's last beat, or after its bank is free where
the merge waits.
The new value is that block's number, so the first block after reset is
block 1 and its ``COST_BLOCK`` is 1.

``COST``, ``COST_BLOCK`` and ``SYMBOLS`` (release 1.1) describe one block:
the cost pass counts the symbol values whose count is not zero while it reads
the bank, and all three registers are written in the same cycle, as the pass
ends. A block merged with ``cost_en`` at 0 has no cost pass and leaves all
three unchanged. A write to ``SYMBOLS`` is acknowledged and changes nothing.

A read whose request is first high in the cycle in which a pass ends (the
last cycle before the three registers change) may return either the old or
the new value of ``COST`` or ``SYMBOLS``. Software that needs values of one
block reads ``COST_BLOCK``, then ``COST`` and ``SYMBOLS``, then ``COST_BLOCK``
again, and repeats if the two block numbers differ. ``SYMBOLS`` reads 0 after
reset, after a block whose counts are all zero (a block merged with
``count_en`` at 0) and in release 1.0.

If a sticky alarm is set in the same cycle as a write of 1 to bit 0, the bit
stays set.

STATUS bits:

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Bit
     - Name
     - Meaning
   * - 0
     - init
     - Lane memories are being cleared after core reset.
   * - 1
     - block_active
     - A block has started and not ended.
   * - 2
     - merge
     - A merge is running (from its start to its last bank write).
   * - 3
     - bank_wait
     - A block has ended and its merge waits for a bank.
   * - 4
     - bank0_busy
     - Bank 0 holds a histogram that is not fully read.
   * - 5
     - bank1_busy
     - Bank 1 holds a histogram that is not fully read.
   * - 6
     - cost_pass
     - The cost unit is running a pass, from its start to the update of
       ``COST``, about ten cycles after its last bank read.
   * - 7
     - hist_stream
     - The histogram stream owns a bank, including while ``hist_ready`` holds
       it.
   * - 8
     - sensor_transfer
     - A trim or enable transfer is pending or running.
   * - 9
     - sensor_up
     - The sensor domain is out of reset, as seen by the core. In the first
       cycle after it rises, bit 8 can still read 0 before the resend is
       marked pending.

Sensor
------

The block drives the sensor macro's ``enable`` and ``trim[7:0]`` from
``CTRL.sensor_en`` and ``SENSOR_TRIM``. A write to either register marks a
transfer as pending. The core then copies both values into a transfer register
and passes them to the sensor domain with a four-phase request and
acknowledge. The sensor domain loads both values together, so the sensor never
sees a mixture of two writes, and the values that arrive last are the latest
written. Writes made while a transfer runs are sent by the next transfer,
which starts when the running one ends. Each of the four phases crosses a
two-flop synchroniser, so with the sensor domain out of reset and no transfer
running, ``STATUS.sensor_transfer`` falls at most six ``sensor_clk`` cycles and
six ``core_clk`` cycles after the ack of the write.

Each ``reading_valid`` from the sensor loads ``SENSOR_READING`` with the
20-bit reading and sets bit 31. The alarm is registered once on
``sensor_clk`` and leaves on ``sensor_alarm``. The core sees it through a
two-flop synchroniser as ``ALARM`` bit 1 and sets bit 0 while bit 1 is high.
Readings and the alarm are taken into the core only while the sensor domain
is out of reset, as seen through a synchronised copy of its reset.

Resets
------

Each reset clears only its own domain.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Reset
     - Minimum length
     - Effect
   * - ``core_rst_n``
     - 64 ``core_clk`` cycles (77 in the release 1.2 grade)
     - Clears every core register, the stream pipe and the histogram banks'
       state. ``lit_in_ready`` and ``reg_ack`` fall at once. After release the
       lane memories are cleared. ``STATUS.init`` ends and ``lit_in_ready``
       can rise 75 cycles after cycle R (see Register port). A pending or
       running sensor transfer either completes with the values it started
       with or does not happen, and a new transfer of the reset values of
       ``CTRL.sensor_en`` and ``SENSOR_TRIM`` follows.
   * - ``sensor_rst_n``
     - 4 ``sensor_clk`` cycles
     - Clears the sensor-domain registers: the macro sees ``enable`` 0 and
       ``trim`` 0, ``sensor_alarm`` falls at once, even with
       ``sensor_clk`` stopped. The core ignores readings and the alarm until
       it sees the domain out of reset, then sends the current values of
       ``CTRL.sensor_en`` and ``SENSOR_TRIM`` again. Core registers,
       including ``ALARM`` and ``SENSOR_READING``, keep their values.

The core minimum covers the reset synchroniser, the two reset registers in
front of the partitions and three ``sensor_clk`` cycles, in which the sensor
domain sees an interrupted request fall before the core may start a new
transfer. At 833 ps three ``sensor_clk`` cycles take 73 core cycles, so the
release 1.2 grade needs 77. The sensor minimum covers its synchroniser and
lets the core see the reset. Both resets may be asserted alone or together at
any time. ``sensor_clk`` may stop and start again at any time, with or without
``sensor_rst_n`` asserted, provided that it runs for the three cycles within
each core reset that the core minimum covers. The core domain works on, and
transfers and readings wait for the clock.

Scan
----

``scan_en`` at 1 selects scan shift at 200 MHz on both clocks. There are eleven
chains, each within one level and one clock domain:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Chain
     - Contents
   * - 1:0
     - Partition P0 (north)
   * - 3:2
     - Partition P1
   * - 5:4
     - Partition P2
   * - 7:6
     - Partition P3 (south)
   * - 9:8
     - Top level, core domain
   * - 10
     - Top level, sensor domain

In shift mode the sensor macro's clock is stopped and ``sensor_alarm`` is held
low. The macro itself is not scanned.
