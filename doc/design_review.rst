Design review
=============

The plan's review raised findings R1 to R12 before design work, and a second
review of the plan added cases D1 to D4. D5 records a bound changed during
closure. Each finding was worked through a concrete case, the plan was
fixed, and each fix has a bench run, proof or flow run that covers it. Bench
runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 25 8 32 30

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With two cost lanes, the cost pass and the histogram stream read the
       single-port bank in the same cycles and drift apart.
     - high
     - One reader at a time: the cost pass first (never stalled), then the
       stream.
     - ``stalls`` (random ``hist_ready``, stream and cost against the
       scoreboard)
   * - R2
     - A trim write and an enable write two cycles apart toggle a bare flag
       twice between sensor edges, so the sensor never loads, or loads a
       mixture.
     - high
     - Four-phase request and acknowledge with a transfer register and a
       pending flag.
     - ``sensor`` (back-to-back writes checked at the sensor pins)
   * - R3
     - One skid entry loses a beat when ``lit_out_ready`` drops for a cycle.
     - high
     - Three-entry east buffer (head and two skid entries), pipe enable and
       ``lit_in_ready`` from one register.
     - ``stalls`` (every beat checked in order)
   * - R4
     - A lane register held through a stall counts its beat twice.
     - medium
     - L0 loads its count bit every cycle, apart from the pipe enable.
     - ``stalls`` (histogram against the scoreboard)
   * - R5
     - Cost taken with ``BLOCK_BEATS`` of the next block gives a wrong or
       negative cost.
     - high
     - N is the block's own total from the merge, kept with the bank.
     - ``registers`` (``BLOCK_BEATS`` changed mid-block), ``forwarding`` and
       ``long`` (one-symbol blocks at 512 and 65535 beats, cost exactly 0)
   * - R6
     - Closed clock gates keep registers behind them from being reset.
     - medium
     - Every clock gate is held open while its domain's reset is asserted.
     - gate-level simulation from random starts, four-state reset run
   * - R7
     - With ``sensor_clk`` starting late the sensor domain is unreset, so
       ``sensor_alarm`` is unknown and a random reading is loaded.
     - medium
     - ``sensor_alarm`` gated by the sensor reset synchroniser; readings and
       alarm taken only while the sensor domain is seen out of reset.
     - ``sensor`` (late ``sensor_clk``), four-state reset run
   * - R8
     - At 5 ns in shift mode the sensor's setup, hold and alarm budgets cannot
       be met.
     - high
     - In shift the macro's clock is stopped and ``sensor_alarm`` is forced
       low, constant by case analysis.
     - sign-off timing in mode ``shift``, scan shift simulation
   * - R9
     - A port accepts a transfer in the cycle in which reset is asserted.
     - medium
     - ``lit_in_ready`` and ``reg_ack`` gated by the reset synchroniser's
       output.
     - ``core_reset`` (reset asserted in mid-traffic and mid-access)
   * - R10
     - With the cost unit east of the sensor, that side of the band is 97%
       full.
     - high
     - Cost unit west of the sensor beside the register file, each side held
       to 54%.
     - placement run with the floorplan check reporting each side
   * - R11
     - The band is too small for the top at 54%.
     - medium
     - Band sized from the top's area and, after D2, from the sensor at R0.
     - floorplan check at the first synthesis and at RTL freeze
   * - R12
     - The bank-wait bound was stated wrongly.
     - medium
     - Bound restated: about two block lengths of ``hist_ready`` low.
     - ``bank_wait`` (no count lost, ``lit_in_ready`` low until the bank is
       free)
   * - D1
     - The pipe enable followed ``lit_in_ready``, so during each merge the
       last beats of a block sat in the first stage for about 74 cycles and
       left late, breaking the constant latency.
     - high
     - Pipe enable from the registered ``lit_out_ready`` alone;
       ``lit_in_ready`` is that enable ANDed with a registered block-open bit,
       and an idle cycle loads an invalid beat.
     - ``workload`` (latency asserted constant over block ends),
       ``stalls``
   * - D2
     - The sensor was placed at R90, which a FinFET process does not allow.
       At R0 it needs 22 um of band height with its halo.
     - high
     - Sensor at R0. The band is sized to hold 22 um plus rows.
     - floorplan check (orientation, halo, centre distance)
   * - D3
     - A core reset during a trim transfer could change the transfer register
       while the sensor domain loads it.
     - high
     - The transfer register has no reset and changes only with the handshake
       idle. The core reset's minimum length covers three sensor cycles, so an
       interrupted request is seen to fall before a new transfer starts.
     - ``sensor`` (core and sensor resets swept over every cycle of a
       transfer)
   * - D4
     - It was open when a block begins, so settings written after reset might
       miss the first block.
     - medium
     - A block begins with its first accepted beat, and settings are sampled
       then, including writes acknowledged in that cycle. Reset values are
       given, and blocks still end and merge with ``count_en`` at 0.
     - ``registers``
   * - D5
     - Scan chains were bounded at 800 flops, a test-time figure from the
       first full pass and no target of the specification. The eleven scan
       ports fix the chain count, so 1,721 partition flops on two chains and
       2,092 top core flops on two cannot meet it.
     - low
     - The bound is the plan's chain length for each chain: 861 in a
       partition, 1,046 on each top core chain and 34 on the sensor chain,
       balanced within two flops. A load of 1,046 bits takes 5.2 us at the
       200 MHz shift clock.
     - scan check on every routed level (fails on a longer or unbalanced
       chain), scan shift through all eleven chains

Parts that were worked through and held: lane forwarding for a symbol repeated
on back-to-back beats, two beats apart and for two symbols of one word, the
block-end stall (about 70 cycles against 80), sum and accumulator widths, the
register port handshake, the lane loop at SS (about 545 ps), hold at the lane
memory inputs at FF with the early memory clock tap, the port budgets, the
stall enable across the block, the IR split and the pins per edge.
