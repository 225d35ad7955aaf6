Verification
============

``hist_engine`` is verified at its ports by one self-checking testbench,
``tb/hist_engine_tb.sv``, written from the interface note and not from the RTL.
The bench instantiates the block once as ``dut`` with its default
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
``+test=core_reset +seed=6`` and ``+test=sensor +seed=5``.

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
       511 that read back 512.
     - R5
     - 66,800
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

The ten runs together take about 5 s in Verilator on one thread, the
``sensor`` run about 3 s of it.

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
stimulus of the two directed runs in the model's text format (``write``,
``beat``, ``repeat`` and ``pattern`` lines, a beat as a 256-bit hex number).
The model prints one ``CASE`` line per block in the format that the bench
prints from the observed histogram stream and ``COST``, so the two compare
with ``diff``::

    python3 model/hist_model.py tests/cases/forwarding.txt

``python3 model/hist_model.py --self-test`` checks the model against results
known by hand: a one-symbol block costs 0, and two symbols of count c cost
f(2c) - 2f(c) = 8192c over 64, that is 128c, since L(2c) = L(c) + 4096.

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
