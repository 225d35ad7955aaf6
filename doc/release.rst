Releases
========

Each release is one commit, built and signed off by one clean ``make
signoff`` from a fresh clone of it. Later commits change documents and
records only, until the next release.

.. list-table::
   :header-rows: 1
   :widths: 12 14 20 54

   * - Release
     - Commit
     - Clean run
     - Content
   * - 1.1.1
     - 809a536
     - top run 30
     - ``SENSOR_READING`` reads 0 after a core reset until a new reading, and
       one sensor transfer follows the reset, as an ECO on release 1.1's
       routed top
   * - 1.1
     - 1d199b4
     - top run 18
     - ``SYMBOLS`` at 0x24 as an ECO on release 1.0's routed top; an early
       timing model beside each late one in the hand-off
   * - 1.0
     - 569425c
     - top run 16
     - the block as specified

Release 1.2, the 1,200 MHz grade of release 1.1.1, is not released. In the
release 1.1.1 run (top run 30, ``runs/hist_engine_30_release_run.rst``) its
partition gave SIGNOFF PASS with ``--release`` and its top met the drop and
the clock edge but missed setup by 80.9 ps at SS and the slew limit on the
merge outputs of P0 and P3, whose wires go round the partitions where the
M7 tracks over the merge pins are at capacity (``signoff/pending``). Its
build and checks are in the plan's section Release 1.2 and in the README;
a release section follows once one clean run signs off every configuration.

Releases 1.0 and 1.1 carry a fault that release 1.1.1 mends: after a core
reset that follows an odd number of sensor readings, ``SENSOR_READING``
shows the last reading from before the reset with bit 31 set, and with the
sensor disabled it stays so until the sensor is enabled and reads again.
Each core reset with the sensor domain up also runs a second, redundant
transfer of the reset values.

Building a release again
------------------------

A release is built from a fresh clone at its commit, with ``build/`` empty
or linked to an empty folder, at the thread count of its run, since results
repeat exactly at a fixed count:

.. code-block:: text

   git clone REPOSITORY hist_engine
   cd hist_engine
   git checkout 809a536          # release 1.1.1; 1d199b4 for 1.1, 569425c for 1.0
   make signoff THREADS=6
   make handoff

At 569425c, ``make signoff`` builds and signs off both levels of release
1.0 and ``make handoff`` delivers its views. At 1d199b4 it does the same for
release 1.0's levels, then applies the ECO, signs it off, runs the own checks
on its database and delivers release 1.1's views. At 809a536 it then applies
the mend's ECO to release 1.1's top, signs it off and runs the own checks on
its database, builds the grade beside them, and ``make handoff`` delivers
release 1.1.1's views and the grade's.

Release 1.1.1
-------------

Release 1.1.1 of ``hist_engine`` is commit 809a536. It was built and signed
off by one clean run, top run 30, and its hand-off views come from the same
run.

What changed from release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``SENSOR_READING`` reads 0 after a core reset until the sensor delivers a
  new reading, as the interface note specifies, and one transfer of the
  reset values follows a core reset with the sensor domain up. The core
  side's copies of the reading toggle and of the up flag now follow the
  synchronised signals in core reset too (plan, Release 1.1.1).
- The change is an ECO on release 1.1's routed top: ``eco/reading.patch``
  holds the RTL change and the new steps of the ``core_reset`` test, and a
  scripted stage, ``eco/reading_eco.tcl``, replaces the two registers' NOR2s
  by inverters at their places, moves no other cell and routes 18 nets
  again. ``rtl/``, ``eco/symbols.patch``, the release benches and release
  1.1's flow are unchanged, and the run rebuilt releases 1.0 and 1.1 with
  their sign-off figures.
- The interface and integration notes gained the bounds and cycles that
  verification needs (cycle R, the bank-free cycle, the block-end bound
  with the east side stalled, the transfer bound, the init time, the
  stopped sensor clock), and the integration notes' scan table gives
  release 1.1's 1,055-flop top chains, which invert.

The run
~~~~~~~

A fresh clone at 809a536, with ``build/`` empty and an empty ``HOME``, ran:

.. code-block:: text

   make signoff THREADS=6     44 steps, 41 passed, 3 failed (the grade's top), 6,462 s (1 h 48 min)
   make handoff THREADS=6     31 files in build/handoff with MANIFEST.txt, 31 in build/handoff/grade_1200

.. list-table::
   :header-rows: 1
   :widths: 50 30 20

   * - Step
     - Result
     - Time
   * - Partition, RTL to GDS and views; sign-off, chains, shift
     - SIGNOFF PASS, 29 checks
     - 892 s, 230 s
   * - Release 1.0's top, RTL to GDS; sign-off; own checks
     - SIGNOFF PASS, 31 checks
     - 1,759 s, 726 s, 170 s
   * - Release 1.1's ECO; sign-off; own checks
     - SIGNOFF PASS, 32 checks
     - 896 s, 644 s, 154 s
   * - Release 1.1.1's ECO; sign-off; chains, shift, own checks, four-state
     - SIGNOFF PASS, 32 checks
     - 754 s, 650 s, 275 s
   * - Release 1.1.1's hand-off views, view check
     - pass, 82 of 82 items
     - 222 s
   * - Four-state on RTL, formal
     - pass
     - 84 s
   * - The grade (beside the rest; top run 30's record)
     - partition SIGNOFF PASS; top SIGNOFF FAIL, own checks and view check fail
     - 965 s to 1,953 s a build

.. code-block:: text

   SIGNOFF PASS hist_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hist_engine: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS hist_engine_eco: 32 passed; not applicable: antenna, faults
   SIGNOFF PASS hist_engine_reading: 32 passed; not applicable: antenna, faults

The record check compared the partition and release 1.0's top with top run
16's figures, release 1.1's ECO with top run 17's and release 1.1.1's ECO
with top run 28's, the development run of the same commit's scripts, whose
netlists and DEF the release run repeated exactly.

Figures against the targets
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Figures are from top run 30 and equal release 1.1's (top run 18) except
where stated; the README's table gives every target.

.. list-table::
   :header-rows: 1
   :widths: 24 28 48

   * - Target
     - Specification
     - Release 1.1.1
   * - Core clock, top
     - 1.0 GHz at SS, every mode and corner
     - setup +50.2 ps at SS, hold +9.9 ps at FF (sign-off)
   * - Flat timing, both levels
     - every target, sensor interface included
     - func setup +35.2 ps at SS, hold +5.9 ps at FF (+35.9, +6.0 in 1.1);
       shift met; every sensor path met
   * - ``SENSOR_READING`` after a core reset
     - reset value 0 until a reading
     - 0 in every read from cycle R and one transfer, in both ``core_reset``
       runs on RTL and on both netlists; coverage 100%; mutants 29 of 30 and
       18 of 20
   * - ECO
     - the plan's goals
     - 2 cells added (at most 2), 2 removed (at most 2), 0 moved, 18 nets
       rerouted (at most 20); equivalence with the patched RTL's synthesis
       proved
   * - Top size
     - about 15,000 cells, 9 macros
     - 13,369 cells at synthesis of the patched RTL, 16,414 in the final
       layout
   * - Hand-off views
     - model within the notes' 5 ps of flat timing
     - early and late model at each corner; 82 of 82 items, worst error
       4.9 ps (``reg_rdata[11]`` at FF)
   * - Sign-off
     - SIGNOFF PASS at every level
     - SIGNOFF PASS with ``--release`` at ``hist_partition``,
       ``hist_engine``, ``hist_engine_eco`` and ``hist_engine_reading``

What was run and what was not
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run: every check of the sign-off command at the partition, at release 1.0's
top, at release 1.1's ECO and at the mend (function on the mend's sources,
equivalence with their synthesis, ``frozen`` against release 1.1's final
database and the goals among them); every own check on each release's
database; the view check on release 1.1.1's views; four-state on RTL and the
lane forwarding proof.

Not run, or run in part:

- DRC ran on 71 of the die's 352 windows at each top, as before.
- The four-state run and the lane forwarding proof ran on release 1.0's RTL;
  the four-state run on release 1.1.1's netlist passed.
- The mend's stage was written for the two cells that it replaces and
  checks that each is a NOR2 of the synchroniser's QN (through buffers) and
  the reset; the equivalence and RTL checks prove the result with
  ``scan_en`` at 0.

Open items
~~~~~~~~~~

Release 1.1's items stand, none of which misses a bar (the thin margins,
now with flat hold +5.9 ps at FF; the sensor's clock edge at SS, 76.7 ps in
flat timing; the sampled DRC; the estimates; the late models' output
transitions).


Release 1.1
-----------

Release 1.1 of ``hist_engine`` is commit 1d199b4. It was built and signed off
by one clean run, top run 18, and its hand-off views come from the same run.

What changed from release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The register ``SYMBOLS`` at 0x24 (interface note, Registers) holds the
  number of symbol values whose count in a block was not zero. It is made as
  an ECO on release 1.0's routed top (plan, Release 1.1): the RTL, bench,
  model and directed-case changes are one patch, ``eco/symbols.patch``, and a
  scripted stage adds 112 cells to the final database, moves none of release
  1.0's and routes 203 nets again. ``rtl/``, ``tb/``, ``model/``,
  ``constraints/`` and release 1.0's flow are unchanged, and the run rebuilt
  release 1.0's top with the netlist, DEF and SPEF of top run 16 (the SPEF's
  date line aside).
- The hand-off carries an early timing model beside each late one
  (``hist_engine_{slow,typical,fast}_early.lib``), read as one cell with
  ``read_liberty -min`` and ``-max`` (integration notes, Timing models).
- The interface note now states the ack of a request made in the first
  cycle after core reset, and when a read of ``COST`` or ``SYMBOLS`` around a
  pass end may return the old value (review S3, S8 to S10).
- The plan gives the planned size again, by unit (plan, Size).

The run
~~~~~~~

A fresh clone of the repository at 1d199b4, with ``build/`` linked to an
empty folder and an empty ``HOME``, ran:

.. code-block:: text

   make signoff THREADS=6     23 steps, 23 passed, 10,632 s (2 h 57 min)
   make handoff THREADS=6     31 files in build/handoff with MANIFEST.txt

``make signoff`` now runs the partition's sign-off beside the top's build,
and release 1.0's top sign-off and checks beside the ECO, which reads only
release 1.0's final top. Step times below are wall-clock times, with the
steps of the other group running at the same time.

.. list-table::
   :header-rows: 1
   :widths: 50 30 20

   * - Step
     - Result
     - Time
   * - Partition, RTL to GDS and views
     - pass
     - 1,910 s
   * - Partition sign-off, ``--release``, and chain checks (beside the top's build)
     - SIGNOFF PASS, 29 checks
     - 525 s
   * - Top, RTL to GDS (release 1.0's top)
     - pass
     - 4,232 s
   * - Layout picture of release 1.0, sensor views
     - pass
     - 9 s
   * - Top sign-off, ``--release``
     - SIGNOFF PASS, 31 checks
     - 1,584 s
   * - Top chain checks, own checks, four-state on both netlists
     - pass
     - 621 s
   * - ECO: patched sources, synthesis, stage, SPEF, GDS (beside the top's sign-off)
     - pass
     - 2,181 s
   * - ECO sign-off, ``--release``
     - SIGNOFF PASS, 32 checks
     - 1,394 s
   * - ECO chain checks, own checks, four-state on its netlist, picture
     - pass
     - 575 s
   * - Hand-off views from the ECO, view check
     - pass, 70 of 70 items
     - 175 s
   * - Four-state on RTL, formal
     - pass
     - 156 s

The sign-off command's verdicts:

.. code-block:: text

   SIGNOFF PASS hist_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hist_engine: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS hist_engine_eco: 32 passed; not applicable: antenna, faults

The record check compared each level's figures with ``runs/signoff.csv``:
the partition's and release 1.0's top with top run 16's, and the ECO with
top run 17's, the ECO's development run on a copy of run 16's top, whose
netlist and DEF the release run repeated exactly.

Figures against the targets
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Figures are from top run 18. Where release 1.1 differs from release 1.0,
release 1.0's figure (top run 16) follows in parentheses. Rows that the ECO
cannot change (the partition, the outline and the sensor's place) are as in
release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 24 28 48

   * - Target
     - Specification
     - Release 1.1
   * - Core clock, partition
     - 1.0 GHz at SS, every mode and corner
     - setup +15.3 ps at SS, hold +5.7 ps at FF (sign-off)
   * - Core clock, top
     - 1.0 GHz at SS, every mode and corner
     - setup +50.2 ps at SS, hold +9.9 ps at FF (+49.6, +10.2)
   * - Flat timing, both levels
     - every target, sensor interface included
     - func setup +35.9 ps at SS, hold +6.0 ps at FF (+35.2, +5.9); shift
       met; every sensor path met
   * - Clock edge
     - kit's 60 ps at TT; the plan's 54 ps at every corner for the top's
       tree
     - top registers 46.4, 40.9 and 39.3 ps at SS, TT and FF (46.2, 40.7,
       39.1)
   * - ``SYMBOLS``
     - read-only at 0x24, written with ``COST``
     - checked on every block of every bench run and in the ``symbols`` run;
       12 runs pass on RTL and on both netlists; coverage 100%; mutants 29 of
       30 and 18 of 20
   * - ECO
     - the plan's goals
     - 112 cells added (at most 131), 0 removed, 0 moved, 228 nets rerouted
       (at most 270); equivalence with the patched RTL's synthesis proved
   * - Utilisation
     - 54%
     - routed: top 49.4% of its placeable area, band east of the sensor
       58.5%, west 46.1% (49.1%, 58.4%, 45.6%); partition 56.1%
   * - Top size
     - about 15,000 cells, 9 macros
     - 13,444 cells at synthesis of the patched RTL, 16,414 in the final
       layout (13,256, 16,302)
   * - SLVT share
     - at most 32% at each level
     - top 1.2%, partition 0.6%
   * - Static drop
     - 2.5% per rail, 1.5% at the sensor's pins
     - top 1.35% (VDD) and 1.09% (VSS) of its 1.5% share; partition 0.962%;
       sensor pins 0.04% (estimates on typical-only SRAM views)
   * - Power
     - estimate only
     - 264.9 mW in the workload run
   * - Scan
     - chains stitched by location, the plan's lengths
     - 11 chains shift intact: 860 and 861 flops a partition chain, 1,055 a
       top core chain (1,046), 34 the sensor chain
   * - Hand-off views
     - model within the notes' 5 ps of flat timing
     - early and late model at each corner; 70 of 70 items, worst error 4.9 ps (``reg_rdata[11]`` at FF) (late models only,
       52 of 52)
   * - Sign-off
     - SIGNOFF PASS at every level
     - SIGNOFF PASS with ``--release`` at ``hist_partition``,
       ``hist_engine`` and ``hist_engine_eco``

What was run and what was not
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run: every check of the sign-off command at the partition, at release 1.0's
top and at the ECO (function on the patched sources, equivalence with the
patched RTL's synthesis, the RTL comparison with the patched RTL, ``frozen``
against release 1.0's final database and the ECO's goals among them); the
own checks on release 1.0's top as before and on the ECO's database (final
floorplan, flat timing of both levels in both modes at SS, TT and FF, SLVT
share, drop at the sensor's pins, both scan checks, scan shift of all 11
chains, four-state on the ECO netlist); the view check on the views written
from the ECO's database; four-state on RTL and the lane forwarding proof.

Not run, or run in part, beyond release 1.0's list:

- DRC ran on 71 of the die's 352 windows at the ECO, as at the top. Two
  more samples (seeds 2 and 3, on top run 17's GDS, whose DEF equals the
  release run's) passed too. The sign-off report gives the sample by its
  size only, not the windows, so whether the 112 new cells fell in checked
  windows is not known (record of top run 18, Not run).
- The four-state run and the lane forwarding proof ran on release 1.0's RTL.
  The patched RTL's reset behaviour is covered by the bench (``core_reset``,
  ``symbols``) and by the four-state run on the ECO's netlist.
- The new logic was derived by hand from the patched RTL. The equivalence
  and RTL checks prove the result, with ``scan_en`` at 0, and the scan shift
  covers the new flops in shift mode.

Open items
~~~~~~~~~~

None misses a bar. Release 1.0's items stand (thin margins: partition drop
0.962% of 1.0%, top plus partition 2.31% of 2.5% on VDD, flat hold +6.0 ps at
FF, view check 4.9 of 5 ps; the sensor's clock edge at SS, now 76.7 ps
because the ECO's wires added 0.10 fF to the net of its clock gate (record
of top run 18, Sensor clock edge); the sampled DRC; the estimates). The late
models' output transitions are those of the output buffers, before the
wire to the pin (see Hand-off correction).

Hand-off correction
~~~~~~~~~~~~~~~~~~~

The early models that top run 18 handed over took their output transition
tables from the late model, that is, the output buffer's own slew in the
late analysis. The script that writes the models
(``flow/hist_engine/block_timing_model.tcl``) now fills each early
transition table with flat timing's earliest-analysis slew at the pin
itself, after the wire from the buffer, with the port loaded by each table
load less the pin's own load. Each table load is timed in an ``sta`` session
of its own. The clock-to-output, setup and hold tables of the early models
and the late models are unchanged.

We wrote the three pairs again from release 1.1's database (the ECO's
netlist and SPEF of top run 18) into a folder of their own and ran the view
check on them with run 18's other hand-off files. The late models came out
equal to run 18's byte for byte, and each early model differs from run 18's
in its 776 transition tables only. The view check now also compares the
early transition at each output with flat timing's earliest slew at 5 fF,
within the same 5 ps, and states that it does not compare the late
transitions.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Early transition, flat minus model
     - Run 18's early models
     - Corrected early models
   * - SS
     - -1.0 to +30.8 ps
     - -0.4 to +0.8 ps
   * - FF
     - -0.4 to +35.1 ps
     - -0.3 to +0.5 ps
   * - View check
     - 80 of 82 items, the register port at SS and FF failed
       (``reg_rdata[28]`` fall)
     - 82 of 82 items

With the corrected models the worst transition error is 0.8 ps
(``reg_ack`` fall at SS, 61.2 ps in the model against 62.0 ps), and the
check's worst item is still the earliest clock-to-output of
``reg_rdata[11]`` at FF, 4.9 of 5 ps. Run 18's early transitions were more
than 5 ps faster than flat timing at 25 register port outputs, whose
buffers drive the wire to the north edge, by up to 35.1 ps. That is on the
safe side for a chip's hold analysis. Where they were slower than flat
timing, it was by at most 1.0 ps (``reg_rdata[30]`` fall at SS).

The late models' transitions are still the buffers' own slews. At the same
25 outputs they are up to 31.1 ps (SS) and 35.2 ps (FF) faster than flat
timing's latest slew at 5 fF (``reg_rdata[28]`` fall), so a chip's setup
analysis sees sharper edges there than flat timing gives. This stays open,
and the late models were left as they are.

Run 18's hand-off folder holds its own early models. The corrected ones
replace them where the release's views are written again with the current
script (``make eco-views``, then ``make handoff``). Writing a corner's pair
now takes 130 to 170 s with ``THREADS=4``, against about 50 s before.


Release 1.0
-----------

Release 1.0 of ``hist_engine`` is commit 569425c. It was built and signed
off by one clean run, top run 16, and its hand-off views come from the same
run.

The run
~~~~~~~

A fresh clone of the repository at 569425c, with ``build/`` linked to an
empty folder and an empty ``HOME``, ran:

.. code-block:: text

   make signoff THREADS=6     16 steps, 16 passed, 8,618 s (2 h 24 min)
   make handoff THREADS=6     28 files in build/handoff with MANIFEST.txt

``make signoff`` builds both levels from RTL to GDS, runs the sign-off
command with ``--release`` on each (nothing may stand open in
``signoff/pending``), draws the layout picture, builds the hand-off views and
runs every own check. It exits non-zero if any step fails. The partition came
out identical to partition run 07 (same figures at sign-off), and the top's
netlist and DEF equal those of top run 15, the development run of the same
constraints (``runs/hist_engine_15_partition_derate.rst``).

.. list-table::
   :header-rows: 1
   :widths: 50 30 20

   * - Step
     - Result
     - Time
   * - Partition, RTL to GDS and views
     - pass
     - 1,797 s
   * - Partition sign-off, ``--release``
     - SIGNOFF PASS, 29 checks
     - 383 s
   * - Partition scan chains, scan shift
     - pass
     - 18 s
   * - Top, RTL to GDS
     - pass
     - 3,818 s
   * - Layout picture, sensor views
     - pass
     - 7 s
   * - Top sign-off, ``--release``
     - SIGNOFF PASS, 31 checks
     - 1,668 s
   * - Top scan chains, scan shift
     - pass
     - 145 s
   * - Top own checks: final floorplan, flat timing, SLVT, sensor drop
     - pass
     - 333 s
   * - Hand-off views, view check
     - pass, 52 of 52 items
     - 187 s
   * - Four-state on both netlists and on RTL, formal
     - pass
     - 262 s

The sign-off command's verdicts:

.. code-block:: text

   SIGNOFF PASS hist_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS hist_engine: 31 passed; not applicable: frozen, antenna, faults

The record check compared the top's figures with ``runs/signoff.csv`` as
committed at 569425c (top run 13's figures) and passed. After the run, a
``signoff run signoff/hist_engine.toml --record`` on the release build (its
own output folder; SIGNOFF PASS, 30 checks, record not applicable in a
recording run) wrote the release's figures into ``runs/signoff.csv``, which
later runs are compared with. The partition's figures there were already
partition run 07's, which the release run repeated.

Figures against the targets
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every figure is from top run 16 unless the row names another run.

.. list-table::
   :header-rows: 1
   :widths: 24 28 48

   * - Target
     - Specification
     - Release 1.0
   * - Core clock, partition
     - 1.0 GHz at SS, every mode and corner
     - setup +15.3 ps at SS, hold +5.7 ps at FF (sign-off)
   * - Core clock, top
     - 1.0 GHz at SS, every mode and corner
     - setup +49.6 ps at SS, hold +10.2 ps at FF (sign-off, partitions by
       their timing models)
   * - Flat timing, both levels
     - every target, sensor interface included
     - func setup +35.2 ps at SS, hold +5.9 ps at FF and +14.1 ps at TT;
       shift hold +5.9 ps at FF; every sensor path met
       (``checks/flat_timing.tcl``)
   * - Clock edge
     - kit's 60 ps at TT; the plan's 54 ps at every corner for the top's
       tree
     - top registers 46.2, 40.7 and 39.1 ps at SS, TT and FF; partition
       registers 57.9, 43.8 and 40.5 ps; none of the top's clock pins over
       54 ps
   * - Throughput inside a block
     - 32 bytes a cycle, no stall
     - 0 stall cycles (bench ``workload``)
   * - Block-end stall
     - at most 80 cycles
     - 72 cycles
   * - Pass-through latency
     - constant, at most 6 cycles
     - 4 cycles, asserted for every beat
   * - Cost pass
     - at most 512 cycles
     - 149 cycles (polling bound)
   * - Outline
     - about 3:2 at 54%, fixed at RTL freeze
     - 217.782 x 154.44 um, 1.41:1; partition 214.704 x 29.16 um
   * - Utilisation
     - 54%
     - routed: top 49.1% of its placeable area, band east of the sensor
       58.4%, west 45.6%, partition 56.1% (within 48.6% to 59.4%)
   * - Channels between partitions
     - at most 12 um
     - 3.24 um, no cells
   * - Sensor
     - within 30 um of the centre, 4 um halo, no signal on M1 to M6 over it
     - 20.1 um, halo empty, R0, none of 17,350 routed nets over it
   * - Partition size
     - about 19,000 cells, 8 macros
     - 9,944 cells at synthesis, 10,534 in the final layout (the count is the
       specification's estimate)
   * - Top size
     - about 15,000 cells, 9 macros
     - 13,256 cells at synthesis, 16,302 in the final layout
   * - SLVT share
     - at most 32% at each level
     - top 1.2%, partition 0.6%
   * - Static drop
     - 2.5% per rail, 1.5% at the sensor's pins
     - top 1.35% (VDD) and 1.09% (VSS) of its 1.5% share; partition 0.962%
       and 0.881% of its 1.0%; sensor pins 0.04% (estimates on typical-only
       SRAM views)
   * - Power
     - estimate only
     - 264.9 mW in the workload run (typical-only SRAM views)
   * - Scan
     - chains stitched by location, the plan's lengths
     - 11 chains shift intact in simulation of the final netlists: 860 and
       861 flops a partition chain, 1,046 a top core chain, 34 the sensor
       chain
   * - Hand-off views
     - model within the notes' 5 ps of flat timing
     - 52 of 52 items; worst error 4.8 ps (``reg_rdata[11]`` at FF)
   * - Sign-off
     - SIGNOFF PASS at every level
     - SIGNOFF PASS at both levels with ``--release``

What changed for this release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Runs 13 and 14 (commit 5bc1639) passed sign-off but missed flat timing's hold
at FF by 0.5 ps at a merge register fed by a partition. A partition's timing
model holds each clock-to-output delay from the late analysis, while the
early analysis of the same path is 3.3 to 5.3% shorter, so the top read
partition-launched hold paths late. The top's constraints now derate the
partition's model early by 0.89 (derived in the integration notes, Clocks and
modes), and the tree stage's hold repair covers those paths before routing.
Flat hold at FF went from -0.5 to +5.9 ps, and the worst flat hold endpoint
moved inside a partition.

What was run and what was not
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run: the sign-off command's every check at both levels (function, bench,
coverage and mutants, gate-level simulation, equivalence, structure,
crossings, placement, macros, grid, routing, power, static drop, DRC, LVS by
tracing, timing at every corner and mode, electrical, constraints, levels,
record); the own checks (final floorplan, flat timing of both levels at SS,
TT and FF in both modes, SLVT share, drop at the sensor's pins, scan chain
structure, scan shift simulation of all 11 chains, four-state reset
simulation on RTL and on both final netlists, the lane forwarding proof,
the hand-off views' check).

Not run, or run in part:

- DRC ran on a sample of the die's windows: 71 of 352 at the top, 36 of 66
  at the partition. At the top, two further samples
  of 71 (seeds 2 and 3, on top run 15's GDS, whose DEF and netlist equal the
  release run's) passed too; the samples may overlap, and the remaining
  windows were not checked.
- The sign-off command applied no antenna check (the kit has no antenna
  rules), froze nothing and had no fault list, so ``frozen``, ``antenna`` and
  ``faults`` are not applicable; at the partition, ``rebuilt`` and
  ``levels`` have nothing to judge.
- LVS traces the GDS's metal and vias to the cells' pins; the kit has no LVS
  deck, so no device was extracted, and at the top the partition was traced
  to its pins only (its own run traced its inside).
- Equivalence and the RTL comparison ran with ``scan_en`` at 0; scan mode is
  covered by the scan shift simulation instead.
- Drop is static; no dynamic drop or electromigration analysis was run (the
  kit gives no current limits).
- No ATPG or fault simulation was run.
- The SRAMs and the sensor have typical-only views, so power, drop and the
  paths through them are estimates; the sensor's layout is not in the GDS.

Open items
~~~~~~~~~~

The integration notes list them with their figures (Open items). None misses
a bar: the thin margins (partition drop 0.962% of 1.0%, flat hold +5.9 ps at
FF, view check 4.8 of 5 ps), the model's single clock-to-output per pin, the
sensor's 75.2 ps clock edge at SS, the sampled DRC and the estimates above.
