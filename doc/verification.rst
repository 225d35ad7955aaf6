Verification
============

``hist_engine`` is verified at its ports by a self-checking testbench,
``tb/hist_engine_tb.sv``, written from the interface note and not from the RTL.
The hardened partition has a bench of its own, ``tb/hist_partition_tb.sv``,
written from the plan's Partition interface section (see Partition testbench
below). The top bench instantiates the block once as ``dut`` with its default
``COST_LANES``, drives the west stream, the two east sinks, the register port
and both resets, and feeds the ``pm_sensor`` simulation model through the
package ``pm_sensor_stimulus``. A Python model, ``model/hist_model.py``, gives
the expected histograms and costs of the directed cases, so the bench's own
scoreboard is checked against a second, independent implementation.

Scoreboard
----------

The bench drives inputs on the falling edge of ``core_clk`` and samples every
port a quarter period later, so each handshake is judged in the cycle in which
it happens. Every run keeps these checks on in every cycle:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Port
     - Check
   * - ``lit_out_*``
     - Every accepted beat leaves once, in order and unchanged. A beat
       accepted in cycle t is offered no earlier than t+4 and no later than
       t+4 plus the cycles from t-2 on in which ``lit_out_ready`` was low, so
       with ``lit_out_ready`` high the latency is exactly 4.
   * - ``hist_*``
     - Each block with ``hist_en`` sends its 64 beats in block order, beat i
       holding the counts of symbols 4i to 4i+3, and holds them while
       ``hist_ready`` is low. A block's stream never starts before its cost
       pass has updated ``COST_BLOCK``.
   * - ``COST``, ``COST_BLOCK``
     - A poller reads ``BLOCK_COUNT`` and then ``COST_BLOCK``, ``COST`` and
       ``COST_BLOCK``. ``BLOCK_COUNT`` never passes the blocks ended,
       ``COST_BLOCK`` steps through every block with ``cost_en`` and no other,
       and ``COST`` is the expected cost of the block read around it, or of
       one of the two blocks when a pass ends between the reads.
   * - ``reg_*``
     - ``reg_ack`` comes exactly two cycles after a request is first seen, a
       request held high after its ack is acknowledged three cycles later,
       and ``reg_rdata`` is zero outside a read's ack cycle.
   * - resets
     - ``lit_in_ready`` and ``reg_ack`` are low in every cycle with
       ``core_rst_n`` low, ``lit_in_ready`` stays low for at least 64 cycles
       after the release, and ``sensor_alarm`` is low while ``sensor_rst_n``
       is low.

The expected histogram is counted from the accepted beats with the settings
held in the cycle of a block's first beat, which include every write
acknowledged in or before that cycle. The cost follows the interface note's
formula, with the log table built from ``$ln`` in real arithmetic rather than
from the generated ``hist_log_table``.

Runs
----

Each run is selected by ``+test`` (and ``+seed`` for its random choices),
starts with both resets, ends with ``BENCH PASS`` or ``BENCH FAIL`` and the
first error, and stops at its own cycle watchdog. ``+period_ns`` sets the core
clock, and ``sensor_clk`` runs at 20 ns with its edges off the core edges.
Sign-off runs ``+test=workload``, ``+test=forwarding``, ``+test=long``,
``+test=stalls +seed=1``, ``+test=stalls +seed=2``, ``+test=bank_wait``,
``+test=registers +seed=3``, ``+test=core_reset +seed=4``,
``+test=core_reset +seed=6``, ``+test=sensor +seed=5`` and
``+test=enables +seed=7``.

.. list-table::
   :header-rows: 1
   :widths: 22 48 15 15

   * - Run
     - Work
     - Review
     - Cycles
   * - ``workload``
     - Eight 512-beat blocks at 32 bytes a cycle with both sinks ready.
       One block holds every symbol s below 64 exactly 64+s times, so every
       log table entry is used. Prints the figures below.
     - D1
     - 5,200
   * - ``forwarding``
     - Ten directed blocks: one symbol in every lane (cost 0), a fixed symbol
       per lane, two symbols of one word alternating, a symbol repeated back to
       back, two beats apart and next to another symbol of its word, two
       symbols of 8,192 each (cost 128 x 8,192), with idle cycles and with
       ``lit_out_ready`` low every fifth cycle. Prints ``CASE`` lines.
     - R5
     - 7,800
   * - ``long``
     - A one-symbol block of 65,535 beats (every lane counter at 65,535,
       cost 0) with ``BLOCK_BEATS`` written back to 512 during it, then a
       one-symbol 512-beat block, then ``BLOCK_BEATS`` writes of 0, 100 and
       511 that read back 512. Then two blocks of 65,535 beats in which
       lane k sends A three times and B twice, A and B in different words
       and every lane on its own symbols, the second block with both fields
       moved by two. A reaches 39,321 through the SRAM read and the forward
       register alike.
     - R5
     - 198,200
   * - ``stalls``
     - Twelve blocks of 512 to 700 beats with random ``lit_in_valid``,
       ``lit_out_ready`` (with bursts of up to 24 low cycles) and
       ``hist_ready``. Two seeds.
     - R1, R3, R4, D1
     - 12,000 to 15,000
   * - ``bank_wait``
     - ``hist_ready`` held low over three blocks. The merge of block 3 waits
       for bank 1, ``lit_in_ready`` stays low until block 1 has left the bank,
       ``STATUS.bank_wait`` is set and the cost passes go on meanwhile.
     - R12
     - 3,500
   * - ``registers``
     - Reset values, field widths, unmapped addresses (aligned and not),
       writes to read-only registers, five requests held back to back,
       ``BLOCK_BEATS`` and ``CTRL`` written during blocks (``count_en``,
       ``cost_en`` and ``hist_en`` off in turn), writes acknowledged from two
       cycles before to two cycles after a block's first beat, and ``STATUS``
       through a block, its merge, its cost pass and a stalled stream.
     - R5, D4
     - 17,900
   * - ``core_reset``
     - Nine core resets of 64 cycles at random points of the traffic, three of
       them in the request, decode and ack cycle of a write. A read and a beat
       are offered in the first cycle after each reset, ``STATUS.init`` must
       be set, and the next four blocks must be exact. The sensor alarm must
       stay high through each core reset. Two seeds.
     - R9
     - 35,000 to 36,000
   * - ``enables``
     - Eight blocks whose ``cost_en`` and ``hist_en`` change from block to
       block (``cost_en`` 1, 0, 0, 1, 1, 1, 0, 0 and ``hist_en`` 1, 1, 0, 0, 0,
       1, 1, 0), so each bank holds all four pairs. ``COST``, ``COST_BLOCK``
       and the histogram stream are checked after each block. Then nine
       back-to-back blocks with ``CTRL`` written during the block before.
     - R5
     - 11,900
   * - ``sensor``
     - ``sensor_clk`` starts late with both resets applied; 25 groups of
       back-to-back trim and enable writes at shifting phases; the sticky and
       live alarm; four sensor resets of four sensor cycles in mid-traffic;
       then a core reset, a sensor reset and both together asserted in every
       core cycle of a trim transfer and some cycles after it.
     - R2, R7, D3
     - 360,000

The sensor model reports the stimulus reading XOR the trim, so with the low
byte of the stimulus at zero every ``SENSOR_READING`` shows the trim that the
macro saw, and with the alarm input high ``sensor_alarm`` shows its enable.
During a change the trims read must be values that were written, in the order
written, and once ``STATUS`` shows the transfer idle the last written values
must be at the pins. After a core reset the reset values of ``CTRL.sensor_en``
and ``SENSOR_TRIM`` must arrive.

The eleven runs together take about 13 s in Verilator on one thread under
sign-off, the ``long`` and ``sensor`` runs about 5 s each.

Figures
-------

The ``workload`` run prints these figures for sign-off.

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - Figure
     - Meaning
     - Bound
   * - ``in_block_stall_cycles``
     - Cycles inside blocks with ``lit_in_ready`` low although
       ``lit_out_ready`` was high two cycles before.
     - 0
   * - ``block_end_cycles``
     - Most cycles ``lit_in_ready`` is low after one block's last beat.
     - 80
   * - ``pass_latency_cycles``
     - West acceptance to east offer with ``lit_out_ready`` high, asserted
       equal for every beat.
     - 6 (design: 4)
   * - ``cost_pass_cycles``
     - From the ``BLOCK_COUNT`` step of a merge to ``COST_BLOCK`` showing that
       block, as an upper bound from the poller's reads, which are 3 to 9
       cycles apart.
     - 512
   * - ``cycles``
     - Length of the run.
     -

Directed cases and the model
----------------------------

``tests/cases/forwarding.txt`` and ``tests/cases/long.txt`` hold the
stimulus of the two directed runs of the top bench in the model's text format (``write``,
``beat``, ``repeat`` and ``pattern`` lines, a beat as a 256-bit hex number).
The model prints one ``CASE`` line per block in the format that the bench
prints from the observed histogram stream and ``COST``, so the two compare
with ``diff``::

    python3 model/hist_model.py tests/cases/forwarding.txt

``python3 model/hist_model.py --self-test`` checks the model against results
known by hand: a one-symbol block costs 0, and two symbols of count c cost
f(2c) - 2f(c) = 8192c over 64, that is 128c, since L(2c) = L(c) + 4096.

Partition testbench
-------------------

The partition bench instantiates ``hist_partition`` once as ``dut`` and plays
the top. It keeps its own copy of ``ready_q`` and ``enable_q`` and drives
``lit_in_ready`` high only when that copy and its block-open bit are high. A
block closes after its last beat, ``merge_start`` follows one to twelve cycles
later, and ``lit_in_ready`` opens again in the first cycle in which
``merge_busy`` is low, which is the earliest cycle that the interface allows.
``lit_count_en`` is random in every cycle, so beats that are accepted but not
counted are mixed with counted ones. For a reset the bench lowers
``lit_in_ready`` and holds ``merge_start`` low from the cycle before
``core_rst_n`` falls. The checks run in every cycle from the second cycle of
the first reset, since the partition registers ``core_rst_n`` once before
using it. Inputs change and outputs are sampled three quarters of a period
after the rising edge, so an output that moves on the falling edge is seen.
With s the cycle of ``merge_start``, r the first cycle of
``core_rst_n`` low and R the first cycle in which it is high again:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Port
     - Check
   * - ``merge_valid``
     - High in s+8 to s+71 and low in every other cycle, including r+2 to
       R+69. A reset cancels the words due from r+2, and the words of r and
       r+1 are still checked.
   * - ``merge_data``
     - In cycle s+8+a, the sums over the eight lanes of symbols 4a to 4a+3,
       counted by the bench from the beats accepted with ``lit_count_en`` high
       since the last merge or reset. Each merge starts from zero, so a word
       left over by a merge or by the clear after reset shows in the next one.
   * - ``merge_busy``
     - High in s+1 to s+69 and low from s+70. High from r+2 to R+69 and low
       from R+70.
   * - ``lit_out_data``
     - Equal to the oldest beat in flight whenever the bench's copy of the
       top's valid bits (stages A to C and the three-entry buffer, advanced as
       the plan describes) has a beat at the head, with a latency of exactly 4
       when ``lit_out_ready`` stays high.

The ``scan_out`` pins are not checked, since the stitched netlist drives them
from its chains.

.. list-table::
   :header-rows: 1
   :widths: 22 63 15

   * - Run
     - Work
     - Cycles
   * - ``workload``
     - Eight 512-beat blocks at a beat a cycle, merges one cycle after each
       block. Gives the partition's activity for power.
     - 4,800
   * - ``forwarding``
     - Short blocks for each field rotation of every lane: one symbol back to
       back, two symbols of one word alternating, A and B of different words
       alternating, A, A, B, the four fields of one word in turn, and A, A,
       B, A, A', C. The same with idle cycles between beats, blocks with
       ``lit_count_en`` at 50% and 0%, one symbol in every lane, merges one
       to eight cycles after the last beat, and blocks of 0, 1 and 2 beats.
     - 10,900
   * - ``random``
     - Forty blocks of 0 to 700 beats, random generators, ``lit_in_valid``,
       ``lit_count_en``, merge gaps and ``lit_out_ready`` with bursts low.
       Seeds 1 and 2.
     - 29,000 to 34,400
   * - ``repeats``
     - A block of 65,535 beats in which each lane repeats one symbol of a
       shared word, its field moving from lane to lane, then 65,535 beats of
       one symbol in every lane (merge sums of 524,280).
     - 131,500
   * - ``counters``
     - Two blocks of 65,535 beats in which each lane sends A A A B A A' B A'
       A, with A' in A's word and B in another. A reaches 36,409 and passes
       every way through the lane: read from the SRAM after B, taken from the
       forward register after A, carried in the forward register while A' is
       counted, and read as the other field of A' just before A. The field of
       A turns by one from block to block, and ``+turn=0`` and ``+turn=2``
       together cover all four, so every counter bit of every field of every
       lane is seen set on each way.
     - 131,500
   * - ``resets``
     - Six resets in mid-traffic, one reset at each of 19 points of a merge
       (``core_rst_n`` falling from s+2 to s+74, past its last word), and four
       pairs of resets with the second during the clear after the first.
       Every reset is followed by a block whose first beat is offered in the
       first open cycle. Seeds 3 and 4.
     - 15,900
   * - ``stalls``
     - Twenty-four blocks with ``lit_out_ready`` low every second or third
       cycle, then random with bursts of up to 24 low cycles.
     - 24,400

The ten runs take about 5 s together in Verilator under sign-off. The top
bench is not run at this level, since it would add its own 13 s without
catching anything more in the partition.

Mutants
-------

Sign-off draws 30 mutants over all modules and 20 more in control logic at
each level, and the bars are 26 and 14 caught. With the benches above:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Level
     - All modules
     - Control logic
   * - ``hist_partition``
     - 26 of 30
     - 17 of 20
   * - ``hist_engine``
     - 29 of 30
     - 18 of 20

Before the partition bench, the partition level ran the top bench and caught
23 of 30. The three it now catches are a lane's read data bit 14 stuck at 0
on the SRAM path (caught by ``counters``), a forward register bit of field 3
stuck at 0 (``repeats`` and ``counters``), and ``merge_valid`` without its
reset (``resets``, which sees it high in r+2 of a reset during the merge's
words).

The survivors below change no output that the interface defines, so no test
can catch them. Two other draws (``--seed 2`` and ``--seed 3``) leave three
and two survivors at the partition. One is the chain enable again. The others
are lane and merge registers without their own reset (``l1_count_q``,
``l2_write_q``, ``l2_count_q``, ``valid_1_q``) whose neighbours are reset, so
they only start an unused SRAM read or move SRAM pins while no write is made,
or would show only after a reset of one cycle, far below the 64-cycle
minimum.

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - Level
     - Mutant
     - Why no port shows it
   * - partition
     - ``hist_lane.sv:35``, a bit of ``l1_word_q`` inverted (lanes 3 and 7)
     - The register feeds the read address, the write address one stage
       later, the forward compare (both sides inverted) and the merge read.
       Every access of that lane's SRAM moves to the same other word, so every
       read returns what it would have.
   * - partition
     - ``hist_lane.sv:142``, ``l1_clear_q`` stuck at 1 in the read enable
       (lanes 0 and 1)
     - The SRAM reads in every cycle. A count or a clear reads anyway, and
       the adder chain takes each merge word one cycle after its read, so the
       extra reads reach only ``merge_data`` while ``merge_valid`` is low,
       where it is not defined.
   * - partition
     - ``hist_lane.sv:67``, bit 0 of the reset value of ``l2_select_q``
       (lane 5)
     - In reset the write enable and the count bit are low, so the wrong
       field only changes the SRAM's write data while no write is made, and
       the first cycle after reset reloads the register.
   * - partition
     - ``hist_pass_slice.sv:17``, ``ready_q`` and ``enable_q`` without reset
     - The stage valid bits and the buffer count still reset, so only the
       data of empty stages moves, which is not defined at the port. The two
       registers follow ``lit_out_ready`` again two cycles after the release,
       and no beat is accepted until ``merge_busy`` falls 70 cycles later.
   * - partition, top (``u_partition_2``)
     - ``hist_merge_control.sv:101``, the reset term of the chain clock
       enable stuck at 0
     - The adder chain has no reset and is flushed by the merge's own reads
       before word 0, so the closed gate in reset only changes ``merge_data``
       while ``merge_valid`` is low.
   * - top (``u_partition_2``)
     - ``hist_merge_control.sv:84``, reset value of ``merge_valid`` at 1
     - The top takes a merge word only when all four partitions show
       ``merge_valid``, and the mutant is in one copy only, so no top port
       sees it. The partition bench catches it at its own level.
   * - top
     - ``hist_block_control.sv:180``, bank 1's ``cost_en`` and ``hist_en``
       also stored at a merge into bank 0
     - Bank 1's stored settings are used at the end of its merge and at the
       end of its cost pass, within about 230 cycles of its ``merge_start``
       (the cost pass takes at most 149 cycles after the merge). The next
       merge into bank 0 starts after a block of at least 512 beats, more
       than 580 cycles later, and the next merge into bank 1 stores new
       settings first. The ``enables`` run alternates both bits over
       consecutive blocks and confirms that the outputs do not change.

Proof and own checks
--------------------

These run outside the benches. Each was seen to fail once on a bad input.

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - Check
     - What it shows
     - Bad input that failed it
   * - ``make formal``
     - Lane forwarding never loses a count (SBY, smtbmc z3, k-induction
       at depth 6, BMC to 16), with merge reads and clears
     - lane copy with forwarding removed, fails at step 7
   * - ``make four-state``
     - No control output unknown after both resets at their minimum
       lengths, with ``sensor_clk`` running and starting late (Icarus, RTL)
     - copy with the sticky alarm's reset removed; it first found STATUS
       bit 8 unknown with a late ``sensor_clk``, fixed in the RTL
   * - ``make four-state-netlist``
     - The same, on the final netlists of the top and the partition (Icarus,
       cell models written by Yosys from the kit's Liberty)
     - top netlist copy with the asynchronous reset of the sensor reset
       synchroniser's output register tied high, ``sensor_alarm`` unknown in
       reset in both runs (``make four-state-netlist-negative``)
   * - ``checks/scan_check.py``
     - Every chain traced from its port: complete, one clock, one enable,
       balanced within two flops, no longer than the plan's length for it,
       no synchroniser first stage at its end
     - chains given with swapped outputs and a wrong clock; the partition's
       chains against a bound of 800 flops
   * - ``checks/scan_shift.sh``
     - A pattern shifted through each chain of the final netlist arrives
       intact after the chain's length
     - netlist copies with two chain links swapped, in the partition and
       in the top's chain 8
   * - ``checks/flat_timing.tcl``
     - Setup and hold across both levels from both netlists, each partition
       copy's parasitics by its path, both modes at SS, TT and FF, the sensor
       interface and ``sensor_alarm`` included; the clock slew at every
       clock pin of the top's registers and clock gates, at most 54 ps at
       every corner, with the partitions' registers and the macros reported
     - the first routed top (hist_engine run 05), whose scan input missed
       setup by 21.4 ps at SS and a bank address hold by 1.4 ps at FF;
       top run 07, whose sensor registers reached 58.7 ps and the cost unit's
       clock gate 70.9 ps at TT; top runs 13 and 14, whose hold at FF missed
       by 0.5 ps at a merge register fed by a partition, which the top's own
       timing and the sign-off command, reading the partition's model, had
       passed
   * - ``checks/vt_share.py``
     - SLVT share of the standard cells at each level, at most 32%
     - partition database copy with 4,000 cells swapped to their SLVT
       twins, 38.6%
   * - ``checks/sensor_ir.py``
     - Static drop at the sensor's supply pins, at most 1.5%, from the node
       voltages of the sign-off run's drop analysis
     - copy of run 05's VDD node voltages lowered by 20 mV, 2.90%
   * - ``checks/view_check.tcl``
     - The hand-off views as integration reads them: the abstract's outline,
       pins, edges and layers in an empty OpenROAD floorplan, every Liberty
       file in OpenSTA and Yosys at its corner's voltage and temperature, and
       the block's timing model against flat timing of both netlists at SS
       and FF within 5 ps at each port group, the early model's output
       transitions included
     - a hand-off folder with the FF model under the SS name (26 items
       failed, the register port's clock-to-output 315 ps off); since the
       early models came in, the late model given as the early one (15 of 70
       items failed, the earliest clock-to-output up to 187.4 ps off); since
       the early transitions are compared, the early models that top run 18
       handed over, whose transitions are the late analysis's (2 of 82 items
       failed, the register port's early transition 30.8 ps off at SS and
       35.1 ps at FF, both at ``reg_rdata[28]``)
   * - ``checks/floorplan_check.py``
     - Outline, utilisation per level and per side of the sensor (the
       partition and the band's east side between 48.6% and 59.4%), halo,
       orientation, pin sides, channels, layers
     - database copy with the sensor moved 65 um east and turned to R90; a
       top floorplan built at 45%, whose east side read 46.7%

The four-state run passes on the final netlists of both levels, with the same
activity as on RTL. It takes about 70 s in Icarus. The scan shift simulation
passes on the top level's final netlist with the partition's, all eleven
chains through the partitions and the top's port buffers, in about two
minutes in Icarus.

The sign-off command's clock check reads the slew at every register clock
pin against the kit's 60 ps at TT. The plan builds the top's tree a tenth
under that, and the flat timing run holds the top's clock pins to 54 ps at
every corner and in both modes. The partition's tree is judged by its own
sign-off run, and the macros' clock pins by their Liberty limits, so both are
reported there but not held to 54 ps.

The 1,200 MHz grade's two RTL changes are proved by
``make GRADE=1200 formal-grade`` (SBY, smtbmc z3, at most two solver
processes). Its run on the grade's patched sources took 27 s, and every
proof passed and every faulty copy failed:

- The ring FIFO of ``hist_pass_slice`` keeps the shifting FIFO's count, shows
  the same ``lit_out_data`` in every cycle in which the count is not zero, and
  never sees a push while full. The occupancy bound (``count_q`` plus
  ``ready_q`` and ``enable_q`` at most 3) is one of the induction invariants.
  While empty, both show stage C as loaded at the last edge. This is proved
  once stage C has been loaded three times, except in the cycle after the
  first cycle of a reset. The proof is single-clock k-induction at depth 6
  (18 s). The ring's ``count_q``, ``nonempty_q`` and ``read_q`` take their
  next state through ``hist_late_select``, which is read from the grade's
  sources. Its kit cell
  ``AO22x1_ASAP7_75t_R`` is replaced by a formal model of its function
  (``Y = A1 & A2 | B1 & B2``). Three faulty copies of the ring fail (BMC to
  16 cycles). One whose byte 7 read pointer never moves fails on the empty
  FIFO's output (step 8, 1 s), and so does one that reloads a free entry only
  on a push (step 7, under 1 s). One with ``when_high`` and ``when_low``
  exchanged in the select's instance, so that the FIFO pops while
  ``lit_out_ready`` is low, fails on the count and on ``lit_out_data``
  (step 8, 1 s).
- The five port copies of the core reset synchroniser (the instance proved
  has ``PORT_COPIES`` at 5, as the top's) each equal ``sync_reset_n`` as it
  stood before the last clock edge, and are low whenever ``core_rst_n`` is,
  with clock and reset free between edges (multiclock k-induction at
  depth 4, under 1 s). Three faulty copies fail: one that loads 1 (step 2),
  one that loads the first stage, as the grade's first version did (step 4),
  and one without its asynchronous clear (step 0).
- The placement of the copies and of the ring's select, and their timing,
  are not proved here; the sign-off runs time them.

Release 1.1 bench
-----------------

Release 1.1 keeps the benches of release 1.0 and changes the top bench, the
model and the directed cases through ``eco/symbols.patch``, with the RTL.

- The bench keeps its own ``SYMBOLS`` for every block. The poller reads
  ``COST_BLOCK``, ``COST``, ``SYMBOLS`` and ``COST_BLOCK`` again, so every
  block of every polled run is checked, the workload run included, and the
  final drain, ``registers`` (reset value, writes, 0x24 taken out of the
  unmapped list in favour of 0x27) and ``core_reset`` check it too.
- ``reg_ack`` is timed in the cycles after a core reset as well. A request
  high from the first cycle R after ``core_rst_n`` rises is acknowledged in
  R+4 (interface note, Register port).
- The twelfth run, ``symbols``, plays ``tests/cases/symbols.txt``: one byte
  value (``SYMBOLS`` 1) and every byte value (256), writes of 0 and all ones
  to 0x24 and reads of the addresses one bit away, a read of each of the three
  result registers in every cycle around the update over nine blocks, writes
  to 0x24 at the edge at which the pass loads it, a block with ``cost_en`` at
  0, and core resets 107, 213 and 214 cycles after a block's last beat with a
  ``SYMBOLS`` read in the first cycle after each.
- The model keeps ``COST``, ``COST_BLOCK`` and ``SYMBOLS`` as registers, and
  its ``CASE`` lines read ``cost C symbols S`` (``-`` for a block with no
  pass). A ``reset`` line in a case file stands for a core reset during the
  last block's pass. The bench's ``CASE`` lines equal the model's for
  ``forwarding``, ``long`` and ``symbols``, and ``--self-test`` adds one value
  (1), every value (256) and the ``cost_en``, write and reset cases.

On the patched design (``signoff run signoff/hist_engine_eco.toml --only
design,bench,coverage,mutants``) all twelve runs pass in 10.9 s of simulation,
line and branch coverage are 100%, and the mutants reach 29 of 30 and 18 of
20, with release 1.0's three survivors. The standard draw put no mutant in the
new logic, so ten more draws (``--seed`` 2 to 11, mutants only) were run. Two
of their mutants fell in the new count and the workload run caught both.

Each new check was seen to fail on a copy of the patched sources with one
fault:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Fault
     - Runs that failed
   * - ``SYMBOLS`` loaded one cycle late, or one cycle early
     - ``symbols`` (changes one cycle after or before ``COST_BLOCK``)
   * - ``SYMBOLS`` reads 0 for the cycle before the update
     - ``symbols``, ``sensor``
   * - The N slot counted
     - all twelve, and the ``CASE`` lines differ from the model's
   * - The count not cleared at the pass start, or lane 1 not counted
     - all twelve, or eleven
   * - ``symbols_q`` without reset
     - ``core_reset`` (both seeds), ``symbols``
   * - 0x24 decoded as 0x64, or bit 8 dropped on a read
     - all twelve, or ten
   * - A block with ``cost_en`` at 0 still runs a pass
     - ``symbols``, ``registers``, ``enables``
   * - ``request_q`` without reset
     - ``core_reset`` (both seeds), ``symbols`` (ack in R+3, due in R+4)

The model's self-test failed on copies with the N slot counted, with
``cost_en`` at 0 updating ``SYMBOLS`` and with ``SYMBOLS`` kept through reset.
Verilator starts every register at 0, so a lost reset on ``SYMBOLS`` shows
only after a later reset, which the ``core_reset`` and ``symbols`` runs make.

Release 1.1.1 bench
-------------------

``eco/reading.patch`` adds a step at the end of the ``core_reset`` test, with
the RTL change, and leaves the other runs as they are.

- Two rounds write ``SENSOR_TRIM``, enable the sensor, let readings arrive,
  disable it and wait for the transfer to end, so that no reading can arrive.
  In the second round the sensor model's readings come 32 ``sensor_clk``
  cycles apart, and the bench disables the sensor after exactly one new
  reading. The two rounds therefore leave the sensor side's reading toggle at
  opposite values, and one of them leaves it at 1.
- ``SENSOR_READING`` must show bit 31 before each core reset. A read posted
  in cycle R must be acknowledged in R+4, and every read of
  ``SENSOR_READING`` from then on, alternating with ``STATUS`` until the
  transfer ends and twelve more after it, must return 0.
- The transfer that the core reset leaves pending must show in the first
  ``STATUS`` read and end within one transfer's bound (interface note,
  Sensor) plus three cycles to its launch and six for the alternating reads,
  135 cycles at 1 GHz.

On release 1.1's sources both ``core_reset`` runs fail, each on both faults:
the pre-reset reading (for example 0x80070C7D) three cycles after R in one of
the two rounds, and the transfer ending 237 to 249 cycles after R where a
single transfer ends within 135 (105 to 129 cycles over 14 seeds on the
mended sources). With only one of the two registers mended, only the other
fault's check fails. On the patched design (``signoff run
signoff/hist_engine_reading.toml --only lock,design,bench,coverage,mutants``)
all twelve runs pass, line and branch coverage pass and the mutants reach 29
of 30 and 18 of 20, with release 1.0's three survivors. The standard draw
put no mutant on the two changed registers, so six more draws (``--seed`` 2
to 7, mutants only) were run: their mutants in the sensor interface's core
side, ``up_delay_q`` inverted and ``~up_delay_q`` stuck at 1 among them,
were all caught. The grade's bench, with the same patch, passes too
(``signoff run signoff/hist_engine_1200.toml --only bench``).

Not covered
-----------

- Scan shift, the four-state reset run and gate-level runs from random starts
  (review R6 and R8) are separate simulations.
- ``COST_LANES`` is tested only at its set value, since the bench may not
  override parameters.
- ``BLOCK_COUNT`` wrapping at 2^32 and ``BLOCK_BEATS`` writes with bits 31:16
  set are not exercised.
- ``sensor_clk`` runs at one period and one phase offset, so the sweep covers
  every core cycle of a transfer but not every sub-cycle phase.
- ``STATUS`` is checked at the points listed above, not in every cycle.
- ``merge_data`` is not checked while ``merge_valid`` is low, and the
  partition bench does not apply resets shorter than 64 cycles.
