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

Release 1.1: SYMBOLS
--------------------

The ``SYMBOLS`` change (interface note, Registers, and the plan, Release 1.1)
was reviewed from the change, the interface note and the plan alone, with
each case worked cycle by cycle at ``COST_LANES`` = 2. Cycle s is the pass
start, the last bank read is in s+128, the last count is added at the end of
s+130 and ``done`` is in s+138, when ``SYMBOLS``, ``COST`` and ``COST_BLOCK``
change together. The review found no fault in the RTL. It found loose text in
the interface note and a plan that did not yet describe the change, and the
bench found one more gap in the interface note. Each row has its covering run
of the 1.1 bench, whose poller reads ``COST_BLOCK``, ``COST``, ``SYMBOLS`` and
``COST_BLOCK`` again for every block of every run.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 30 30

   * - Id
     - Case
     - Severity
     - Finding and fix
     - Covered by
   * - S1
     - A pass meets a core reset: reset in s+60, held 64 cycles, then the
       next block's pass.
     - none
     - ``SYMBOLS``, ``COST`` and ``COST_BLOCK`` read 0 together. The counter
       has no reset and keeps a part count, which the next pass start clears
       three cycles before its first add, so it is never seen.
     - ``symbols`` (resets 107, 213 and 214 cycles after a block's last beat,
       a ``SYMBOLS`` read in the first cycle after each, two exact blocks
       after), ``core_reset``
   * - S2
     - Core reset in the update cycle s+138, or just after it.
     - none
     - The three registers share reset, enable and gated clock, so they never
       disagree, and a read in flight at reset is dropped.
     - ``symbols`` (resets at 213 and 214 cycles, either side of the update)
   * - S3
     - A read of 0x24 whose request rises from s+136 to s+139.
     - low
     - A request that rises in cycle q returns the contents of q+1: old up to
       q = s+137, new from q = s+138. The interface note said "old or new in
       the cycle in which a pass ends" without saying which cycle it meant;
       it now names the last cycle before the change.
     - ``symbols`` (each of the three registers read in every cycle around
       the update over nine blocks; old or new, and all three change between
       the same two cycles)
   * - S4
     - ``cost_en`` 1, 0 and 1 on three blocks.
     - none
     - The middle block has no pass, so all three registers keep the first
       block's values, and the third pass clears the counter.
     - ``symbols`` (a block with ``cost_en`` at 0, ``SYMBOLS`` read until
       30 cycles past where its pass would have ended), ``enables``
   * - S5
     - The cost pass and the histogram stream on one bank.
     - none
     - The count takes only data read up to s+128. The stream of the block
       starts after ``done``, and the next merge into that bank is two blocks
       later, so the count never sees a bank being written.
     - ``stalls`` (random ``hist_ready``), ``bank_wait``, ``workload``
   * - S6
     - Boundary counts: one byte value, all 256, a count only in the N slot,
       a count of 2,097,120, and all counts zero (a block with
       ``count_en`` at 0).
     - none
     - The N slot is excluded by ``last_q[0]``, the test spans all 21 bits and
       nine bits hold 256.
     - ``symbols`` (one value reads 1, every value 256), ``long`` (65,535-beat
       blocks), ``enables`` (``count_en`` at 0)
   * - S7
     - A write to 0x24, also in the cycle at which the pass loads it.
     - none
     - Acknowledged, changes nothing. The addresses one bit away read 0.
     - ``symbols``, ``registers``
   * - S8
     - Reading ``COST``, ``COST_BLOCK`` and ``SYMBOLS`` as one block.
     - low
     - The note's recipe for a matching pair left out ``SYMBOLS``, and its
       Cost section named two registers. Both now include it, and the note
       says when ``SYMBOLS`` reads 0.
     - ``workload`` and every polled run (the poller's four reads)
   * - S9
     - ``STATUS.cost_pass`` around the update.
     - low
     - The bit stays high until the update, about ten cycles after the last
       read, though the note said "reading a bank". The note now says so.
     - ``symbols`` (``STATUS`` read before each reset to confirm the pass)
   * - S10
     - A register request high from the first cycle after ``core_rst_n``
       rises (found by the bench, not the review).
     - low
     - The core leaves reset two cycles later, so the ack comes in cycle R+4
       rather than R+2. Release 1.0 behaves the same and its bench did not
       time acks for four cycles after a reset. The interface note now gives
       R+4.
     - ``symbols``, ``core_reset`` (ack asserted at R+4)
   * - S11
     - The plan after the change.
     - medium
     - The plan did not describe the change, and the 18 new flops take the
       core chains past 1,046. The plan now has the change, its derivation
       and the chain lengths of 1,055, which the 1.1 scan checks hold.
     - scan check and scan shift on the 1.1 database

Release 1.2: the 1,200 MHz grade
--------------------------------

The grade's plan section (plan, Release 1.2) was reviewed from the
requirements, the interface note and that section alone. Rows C1 to C5 are
the five cases that a reading of release 1.0's reports against 833 ps gave
before the review; G1 to G22 are the review's findings. Runs are the grade's
partition run 09 and top run 20 unless named otherwise.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 30 30

   * - Id
     - Case
     - Severity
     - Finding and fix
     - Covered by
   * - C1
     - ``lit_out_ready`` into the east FIFO, 428 ps against 353 ps.
     - high
     - The east FIFO is a ring whose 27 pointer, count and flag flops take
       the ready through one kit AO22 select. Placed against ideal clocks
       the path meets 833 ps in partition run 09's placement.
     - ``formal-grade`` (ring against release 1.0's FIFO, three mutants
       fail), locked bench, partition sign-off ``slack``
   * - C2
     - Lane loop from ``l2_match_q``, -50 ps at 833 ps as routed in 1.0.
     - high
     - Repair splits the load and swaps Vt after the tree and in the ECO.
     - partition sign-off ``slack``
   * - C3
     - ``reg_rdata``, ``reg_ack`` and ``lit_in_ready`` behind six or seven
       reset-tree buffers.
     - high
     - Five copies of a third synchroniser stage, one for each byte of
       ``reg_rdata`` (the first with ``reg_ack``) and one for
       ``lit_in_ready``, each placed by its gates.
     - ``formal-grade`` (copies against the synchroniser delayed by one
       edge, three mutants fail), locked bench ``core_reset``, top sign-off
       ``slack``
   * - C4
     - Scan budgets in every mode, 53 ps left at the partition.
     - medium
     - Shift budgets unchanged; in ``func``, ``scan_out`` bounds of 640 ps
       (partition) and 450 ps (block) and ``scan_in`` setup false, which the
       equivalence check with ``scan_en`` at 0 proves.
     - both sign-off runs' ``sdc`` and ``slack`` in ``func``
   * - C5
     - Static drop at 1.2 GHz.
     - high
     - SRAM clock buffers under M5 pairs; top M7 and M8 pairs every 2.7 um.
     - both sign-off runs' ``ir``, the sensor pin check
   * - G1
     - Core reset at 833 ps: 64 cycles is 53.3 ns, short of the three
       ``sensor_clk`` cycles (60 ns) that an interrupted trim request needs.
     - high
     - The grade's minimum core reset is 77 cycles (60 ns and the four
       cycles of the synchroniser and the partitions' reset registers),
       given in the interface note.
     - Derivation only: the locked bench runs its own clock periods, so the
       grade's ratio is not simulated (release note, open items).
   * - G2
     - ``lit_out_ready``'s budget of 600 ps leaves the top 120 ps after the
       offset, where release 1.0's top took 172.8 ps to P0.
     - high
     - The grade's top reaches the four pins through its port buffer and
       two repeaters. The budget stands, and flat timing holds the whole
       path from the block pin.
     - top sign-off ``slack``, flat timing
   * - G3
     - ``lit_out_data`` now comes through an AND-OR of registers, which the
       interface note's rule did not allow, and its partition budget is
       tight.
     - high
     - The interface note names it. The partition's budget is 550 ps.
     - partition sign-off ``slack``, top flat timing
   * - G4
     - ``lit_in_valid`` and ``lit_in_data`` into the partition.
     - medium
     - Repair at placement and after the tree.
     - partition sign-off ``slack``
   * - G5
     - "The top's share is the same in ps" overstated it.
     - medium
     - The plan now says that the 50 ps which the 1 GHz budgets added to the
       top's share are gone.
     - plan
   * - G6
     - Port registers may sit 41.7 ps from the mean at 833 ps, more than the
       30 ps offset in the budgets.
     - medium
     - Held by the sign-off command's port skew check at every corner.
     - both sign-off runs' ``clocks``
   * - G7
     - Lane loop reserve for the early SRAM write clock.
     - medium
     - Repair after the tree and the ECO; the partition's repair margins.
     - partition sign-off ``slack``
   * - G8
     - The histogram stream after ``hist_ready``.
     - medium
     - Repair at the top's placement and after the tree.
     - top sign-off ``slack``
   * - G9
     - Register port inputs: setup at SS against hold buffers at FF.
     - medium
     - Top run 20 missed setup by 97 ps there. In the north margin beside
       the pins the registers' own nets detoured (top runs 21 and 22); they
       now stand in the band's top rows below the pins and a tree leaf takes
       at most 24 stray registers (plan, Release 1.2, Register port and Clock
       trees): release run 26's extracted layout met setup (+3.9 ps at SS)
       before its ECO, whose hold buffers beside the input drivers then left
       -215 ps. The ECO now leaves long-wire endpoints that meet hold as
       routed; not yet run.
     - top sign-off ``slack`` at SS and FF (open after top run 26)
   * - G10
     - ``block_count``'s increment and the merge adder's first-word flag.
     - low
     - Repair.
     - top sign-off ``slack``
   * - G11
     - Functional-mode scan bounds.
     - medium
     - ``scan_out`` bounds of 640 ps and 450 ps, each with the time that the
       chain ends need to their pins; ``scan_in`` setup false in ``func``
       (plan, case 4).
     - both sign-off runs' ``sdc`` and ``slack`` in ``func``
   * - G12
     - Two last stages loaded from one first stage may resolve a cycle
       apart after metastability.
     - medium
     - The copies load from the synchroniser's output and release exactly
       one cycle after it, which no port shows (plan, case 3).
     - ``formal-grade``, locked bench ``core_reset`` and ``resets``
   * - G13
     - Reset asserted just before an edge.
     - low
     - The set_max_delay from ``core_rst_n`` bounds the clear to every
       output too. The interface note already says that no beat is taken
       in the cycle in which reset is asserted.
     - top sign-off ``slack`` (maximum delay)
   * - G14
     - Synchroniser MTBF with 167 ps less to resolve.
     - medium
     - Not computed: the kit gives no metastability figures for its flops.
     - open (release note)
   * - G15
     - The top's drop rests on one analysis's ratios.
     - medium
     - The grade's own sign-off run measures it, with the sensor's pins.
     - top sign-off ``ir``, the sensor pin check
   * - G16
     - Drop percentages need their base.
     - low
     - The plan gives them against 0.70 V, the sign-off command's power
       corner (TT).
     - plan
   * - G17
     - Partition VSS margin.
     - low–medium
     - Measured on the grade.
     - partition sign-off ``ir``
   * - G18
     - The utilisation ceiling was not derived.
     - medium
     - The plan derives it from the growth measured at the grade's
       placement, and global routing is read for overflow in the east band.
     - floorplan check on the grade's final top
   * - G19
     - Clock edge at every tree pin and mode.
     - low
     - Flat timing holds every register and clock-gate clock pin at SS, TT
       and FF in both modes to 54 ps; tree buffers' own pins are held to
       the kit's limits by the sign-off command's electrical check.
     - flat timing, sign-off ``electrical``
   * - G20
     - Port budgets in ps at 833 ps are the chip's assumption.
     - low
     - The integration notes state it.
     - integration notes
   * - G21
     - Chain lengths.
     - low
     - 875 flops on each partition chain, checked with the grade's lengths.
     - scan checks on the grade's databases
   * - G22
     - No CI check that the AO22 select survives repair.
     - low
     - ``checks/late_select_check.py`` requires the 27 AO22 cells, their
       select and inverse on separate nets, each reached from
       ``lit_out_ready`` through buffers and inverters only. It passed on
       partition run 09's placed and final databases and failed on release
       1.0's final partition, which has no such cells.
     - CI (placed grade partition), ``make signoff`` (final grade partition)
