# hist_engine

`hist_engine` is the literal-statistics histogram engine of one compression
pipe. It takes 32 literal bytes a cycle on a 256-bit valid/ready stream from
the west, passes them unchanged to the east at a constant latency of four
cycles, counts every byte value of each block in 32 lane memories, and at the
block's end merges the counts, streams the 256-entry histogram east to the
table builder and computes the block's Shannon cost. It is built in ASAP7 for
1.0 GHz at the SS corner as four copies of one hardened partition,
`hist_partition`, and a top level with the merge adder, two histogram banks,
the cost unit, the register file and a thermal and supply sensor.

![hist_engine layout](doc/layout.png)

*The final GDS of release 1.1.1 (top run 30, commit 809a536), drawn by
`make reading-image` (`flow/hist_engine/layout_gds_image.py`): the four
partitions (white outlines) with their cells in green and their eight lane
SRAMs each in orange; the band between them with the top's cells in teal,
the eight bank SRAMs in blue and the sensor in red inside its halo. The SRAMs
and the sensor are empty cells in the GDS and are drawn at the sizes their
abstracts give.*

**Release 1.1.1 is commit 809a536.** It mends `SENSOR_READING` after a core
reset, which in releases 1.0 and 1.1 could show the last reading from before
the reset, marked valid, and it drops the redundant second sensor transfer
that followed each core reset. The mend is an ECO on release 1.1's routed
top: two NOR2s become inverters at their places and 18 nets are routed
again. One clean run from a fresh clone (top run 30,
`runs/hist_engine_30_release_run.rst`) ran `make signoff` and then
`make handoff`: SIGNOFF PASS with `--release` at `hist_partition`, at release
1.0's top `hist_engine`, at release 1.1's ECO `hist_engine_eco` and at the
mend `hist_engine_reading`, and every own check of those releases passed.
Releases 1.0 and 1.1, built again in the same run, signed off with the
figures of top runs 16 and 18, and the netlists and DEF of all three
releases equal those of top run 28, a development build. Release 1.1 is commit 1d199b4 (top run
18) and release 1.0 commit 569425c (top run 16); both show the old
`SENSOR_READING` after a core reset.
The release note, `doc/release.rst`, gives every release's figures against
every target, what was run and what was not, the open items and the commands
that build each release again; the integration notes, `doc/integration.rst`,
go with the hand-off views, which `make handoff` builds into `build/handoff/`.

## Targets and results

Every figure below is from top run 30 at commit 809a536: release 1.1.1 in
the third column and the 1,200 MHz grade (release 1.2, not signed off) in
the last. Releases 1.0 and 1.1 differ from release 1.1.1 only where the
release note says.

| Target | Specification | Release 1.1.1 | Release 1.2 grade (833 ps, not signed off) |
|---|---|---|---|
| Core clock, partition | 1.0 GHz at SS (grade 833 ps), every mode and corner | setup +15.3 ps at SS, hold +5.7 ps at FF (sign-off) | setup +6.4 ps at SS, hold +8.9 ps at FF (sign-off) |
| Core clock, top | 1.0 GHz at SS (grade 833 ps), every mode and corner | setup +50.2 ps at SS, hold +9.9 ps at FF (sign-off) | **setup -80.9 ps at SS** on P0's merge outputs, hold +11.6 ps at FF |
| Flat timing, both levels | every target, sensor interface included | func setup +35.2 ps at SS, hold +5.9 ps at FF; shift met; every sensor path met (`checks/flat_timing.tcl`) | **func setup -81.5 ps at SS**, hold +2.7 ps at FF; shift met |
| Clock edge | kit's 60 ps at TT; plan 54 ps at every corner for the top's tree | top registers 46.4, 40.9 and 39.3 ps at SS, TT and FF; partition registers 43.8 ps at TT | top 39.2 and 32.1 ps at SS and TT; partition 46.1 ps at TT |
| Throughput inside a block | 32 bytes a cycle, no stall | 0 stall cycles (bench `workload`) | same |
| Block-end stall | at most 80 cycles | 72 cycles (bench `workload`) | same |
| Pass-through latency | constant, at most 6 cycles | 4 cycles, asserted for every beat (bench `workload`, `stalls`) | same |
| Cost pass | at most 512 cycles | 149 cycles (polling bound; 140 by the RTL's schedule) | same |
| `SYMBOLS` | read-only at 0x24, written with `COST` | checked on every block of every bench run and in the `symbols` run | same |
| `SENSOR_READING` after a core reset | reset value 0 until a new reading | 0 in every read from cycle R, one transfer after the reset (bench `core_reset`, which fails on release 1.1's sources) | same |
| ECO | the plan's goals | 2 cells added (at most 2), 2 removed (at most 2), 0 moved, 18 nets rerouted (at most 20) on release 1.1's top; equivalence with the patched RTL's synthesis proved | none (a layout of its own) |
| Outline | about 3:2 at 54%, fixed at RTL freeze | 217.782 x 154.44 um, 1.41:1; partition 214.704 x 29.16 um | same |
| Utilisation | 54% | routed: top 49.4% of its placeable area, band east of the sensor 58.5%, west 46.1% (held to 48.6% to 59.4%), partition 56.1% | top 49.1%, east 58.5%, west 45.3%, partition 56.6% (held to 64.8%) |
| Channels between partitions | at most 12 um | 3.24 um, no cells | same |
| Sensor | within 30 um of the centre, 4 um halo, no signal on M1 to M6 over it | 20.1 um, halo empty, R0, no signal wire over it | same |
| Partition size | about 19,000 cells, 8 macros | 9,944 cells at synthesis, 10,534 in the final layout (plan, Size) | 9,902, 10,638 |
| Top size | about 15,000 cells, 9 macros | 13,369 cells at synthesis of the patched RTL, 16,414 in the final layout | 13,362, 16,171 |
| SLVT share | at most 32% at each level | top 1.2%, partition 0.6% (`checks/vt_share.py`) | top 2.0%, partition 1.9% |
| Static IR drop | 2.5% per rail, 1.5% at the sensor | top 1.35% (VDD) and 1.09% (VSS) of its 1.5% share, partition 0.962% of its 1.0%; sensor pins 0.04% (estimates, typical-only SRAM views) | top 1.07% and 1.18% of its 1.25%, partition 1.02% and 0.97% of its 1.25%; sensor pins 0.04% |
| Scan | chains stitched by location, lengths as the plan gives | 11 chains shift intact; 860 and 861 flops a partition chain, 1,055 a top core chain, 34 the sensor chain; 5.3 us a load at 200 MHz (`checks/scan_shift.sh`, `checks/scan_check.py`) | 874 and 875 a partition chain, 1,055 and 34 at the top; shift intact |
| Hand-off views | model within 5 ps of flat timing | early and late model per corner; 82 of 82 items, worst error 4.9 ps (`make handoff-check`) | **78 of 82 items**: the register port's clock-to-output 13.3 ps (SS) and 13.9 ps (FF) off flat timing at `reg_rdata[14]` |
| Sign-off | SIGNOFF PASS at every level | SIGNOFF PASS with `--release` at `hist_partition`, `hist_engine` (release 1.0's top), `hist_engine_eco` (release 1.1) and `hist_engine_reading` (the mend) | partition SIGNOFF PASS with `--release`; **top SIGNOFF FAIL** (slack, electrical, record) |

**Release 1.2, a 1,200 MHz speed grade of release 1.1.1, is not signed off.**
It is release 1.1.1's function at 833 ps in the same slot, built by
`make GRADE=1200` in `build/grade_1200` from a copy of the sources with
`eco/symbols.patch`, `eco/reading.patch` and `grade/1200.patch` applied, and
signed off by `signoff/hist_partition_1200.toml` and
`signoff/hist_engine_1200.toml`; the plan's section Release 1.2 derives it.
In top run 30 its partition gave SIGNOFF PASS with `--release`, and its top
met the drop (the M7 straps of 0.416 um, with 0.288 um corridors over the
register port's and the merge pins' columns), the clock edge and every
layout and function check, but missed setup by 80.9 ps at SS and the slew
limit (416 ps of 320) on the merge outputs of P0 and P3, which cross P1 and
P2 on M7 where the tracks over the merge pins are at capacity, and some of
which went round the partitions. The models of `reg_rdata[14]` also read
13.3 ps off flat timing, and the record check still holds top run 20's
figures. A development run with no M7 straps right over those two pin
columns (top run 31) came to -2.1 ps at SS with the slew limit met and the
drop at 1.15% and 1.22%. The misses stand in `signoff/pending` with their
causes (records of top runs 29 to 31), and the grade's hand-off views come
from run 30's top, for early integration only.

Open items of release 1.1.1, none of which misses a bar (details in
`doc/release.rst` and the integration notes):

- Thin margins: partition drop 0.962% of its 1.0%, top plus partition 2.31%
  of 2.5% on VDD, flat hold +5.9 ps at FF, view check 4.9 of 5 ps.
- DRC ran on samples of the die's windows (71 of 352 at the top), not on the
  whole die.
- Power, drop and paths through the SRAMs rest on their typical-only views
  and are estimates; the sensor's layout is the chip's to merge.
- A release changes only through a new release with a clean run of its own.

## Building and testing

The tools needed are those on the machine: `signoff` (the project's sign-off
command), Yosys with its built-in slang reader, OpenROAD and OpenSTA,
Verilator, Icarus Verilog, SBY with Z3, KLayout, and the ASAP7 platform under
`$FLOW_HOME`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's function checks (lock, design, bench, coverage,
mutants) on both levels, the four-state reset simulation, the partition flow
through placement with its flow checks, `signoff run --early` on both levels,
the scan chain check and the floorplan check.

Other targets:

| Target | What it does |
|---|---|
| `make hist_partition-place`, `make hist_engine-place` | flow of one level through detailed placement |
| `make formal` | SBY proof that lane forwarding never loses a count |
| `make four-state`, `make four-state-netlist` | four-state reset simulation in Icarus, on RTL and on both final netlists |
| `make hist_engine-gds` | the whole flow of both levels to the block's GDS |
| `make hist_engine-handoff` | the block's GDS, netlist, SPEF, abstract and timing model per corner |
| `make handoff` | every view that chip integration takes, both levels and the sensor's, copied into `build/handoff/` with a manifest |
| `make handoff-check` | the block's views as integration reads them: abstract pins, Liberty in OpenSTA and Yosys, timing model against flat timing |
| `make pm_sensor-views` | the committed sensor views written again by their generators, which the top's sign-off run compares |
| `make hist_engine-checks` | the top's own checks: final floorplan, flat timing, SLVT share, drop at the sensor's pins |
| `make hist_engine-image` | the layout picture (`doc/layout.png`) drawn from the block's final GDS |
| `make handoff-boundary-table` | the integration notes' tables of flat timing at the pins, from the view check's flat sessions |
| `make handoff-pin-table` | the integration notes' table of pin positions, from the block's final database |
| `make eco-src`, `make eco-synth` | release 1.1's sources (`eco/symbols.patch` applied to a copy in `build/eco/src`) and their synthesis |
| `make eco`, `make eco-gds` | the SYMBOLS ECO on release 1.0's final top (`eco/symbols_eco.tcl`): database, netlist, DEF, chain order, SPEF and GDS in `build/eco` |
| `make eco-views` | release 1.1's abstract and timing models, from the ECO database |
| `make eco-checks` | the own checks on the ECO database: final floorplan, flat timing, SLVT share, drop at the sensor's pins, scan chains, scan shift, four-state |
| `make eco-image` | the layout picture of release 1.1 |
| `make reading-src`, `make reading-synth` | release 1.1.1's sources (`eco/symbols.patch` and `eco/reading.patch` applied to a copy in `build/reading/src`) and their synthesis |
| `make reading`, `make reading-gds` | the SENSOR_READING ECO on release 1.1's final top (`eco/reading_eco.tcl`): database, netlist, DEF, chain order, SPEF and GDS in `build/reading` |
| `make reading-views`, `make reading-checks`, `make reading-image` | release 1.1.1's abstract and timing models, its own checks, and its layout picture (`doc/layout.png`) |
| `make GRADE=1200 grade-src` | the 1,200 MHz grade's sources (`eco/symbols.patch`, `eco/reading.patch` and `grade/1200.patch` applied to a copy in `build/grade_1200/src`) and design files |
| `make GRADE=1200 hist_engine-gds` | the grade's flow of both levels to the block's GDS in `build/grade_1200`; every level target and own check takes `GRADE=1200` the same way |
| `make GRADE=1200 formal-grade` | proofs that the grade's east FIFO equals release 1.0's at the partition's port and that its reset copies follow the synchroniser, with mutants that must fail |
| `make size-breakdown` | cells by unit at synthesis and what placement added (`flow/synth_breakdown.py`), the plan's size tables |
| `make signoff` | every level from RTL to GDS, the sign-off command with `--release` (nothing may stand open in `signoff/pending`), the layout picture, the hand-off and every own check; fails where any fails |

The own checks cover what the sign-off command does not measure (the plan's
outline, utilisation, sensor placement and keep-out, pins, channels, layers,
SLVT share, flat timing across both levels, the drop at the sensor's pins,
scan chains and scan shift, and the four-state reset run). Each was seen to
fail once on a bad input (doc/verification.rst).

`make signoff` was run in one piece from a fresh clone at 809a536 (top run
30, release 1.1.1). It took 1 h 48 min with `THREADS=6`: 44 steps, 41 passed,
and the 3 that failed are the grade top's sign-off, own checks and view
check (release 1.2 above). `make handoff` after it wrote release 1.1.1's 31
hand-off files and the grade's 31.

To build a release from a fresh clone, in this order (1d199b4 gives release
1.1 and 569425c release 1.0):

    git checkout 809a536        # release 1.1.1
    make ci                     # function checks and the early flow checks, about 20 min
    make signoff THREADS=6      # every level to GDS, both ECOs, sign-off with --release, every own check, the hand-off
    make handoff                # the hand-off views into build/handoff/, with MANIFEST.txt

`make handoff-check`, `make reading-image` and the two table targets then
read what these built. `THREADS` sets each tool's thread count (default 4;
every release was built with 6), and results repeat exactly at a fixed
count.

`build/` holds every result and is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file (release 1.0) |
| `tb/`, `model/`, `tests/cases/` | testbenches, reference model, directed cases (release 1.0) |
| `eco/` | release 1.1: the patch of RTL, bench, model and cases, the patch logic, its mapping and the ECO stage; release 1.1.1: the mend's patch of RTL and bench and its ECO stage (`reading.*`) |
| `grade/` | release 1.2: the 1,200 MHz grade's RTL patch, applied after release 1.1.1's two; its settings are `flow/grade_1200.mk` |
| `views/` | sensor abstract, timing and simulation models, SRAM simulation models |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `formal/` | lane forwarding proof; the grade's FIFO and reset copy proofs |
| `checks/` | own checks for what the sign-off command does not measure |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `doc/` | plan, interface, design review, verification, integration notes, release notes |
| `runs/` | table of runs and their records |
