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

*The final GDS of run 09 (commit db11183), drawn by `make hist_engine-image`
(`flow/hist_engine/layout_gds_image.py`): the four partitions (white
outlines) with their cells in green and their eight lane SRAMs each in
orange; the band between them with the top's cells in teal, the eight bank
SRAMs in blue and the sensor in red inside its halo. The SRAMs and the sensor
are empty cells in the GDS and are drawn at the sizes their abstracts give.*

**Both levels were signed off** by one `make signoff` from a fresh clone at
commit db11183 (run 09, `runs/hist_engine_09_clean_signoff.rst`), which
rebuilt both levels from RTL to GDS and gave SIGNOFF PASS at `hist_partition`
and at `hist_engine` with every own check passing. The hand-off views and
their own check came after it, and the scripts have changed since (below).
Release 1.0 has not been made: it waits for a clean run of the current
scripts that passes every check, own checks included (below).

## Targets and results

Figures name the run that made them (records in `runs/`). Top run 09 and
partition run 07 are the clean run at db11183; the partition came out of it
identical to partition run 07.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, partition | 1.0 GHz at SS, every mode and corner | setup +15.3 ps at SS, hold +5.7 ps at FF | hist_partition 07 (sign-off, reproduced in run 09) |
| Core clock, top | 1.0 GHz at SS, every mode and corner | setup +39.4 ps at SS, hold +14.2 ps at FF | hist_engine 09 (sign-off) |
| Flat timing, both levels | every target, sensor interface included | func setup +34.5 ps at SS, hold +4.0 ps at FF; shift met; every sensor path met | hist_engine 09, `checks/flat_timing.tcl` |
| Clock slew | kit's 60 ps at TT; plan 54 ps at every corner for the top's tree | top registers 39.6, 30.6 and 28.2 ps at SS, TT and FF; partition registers 43.8 ps at TT | hist_engine 09, sign-off and flat timing |
| Throughput inside a block | 32 bytes a cycle, no stall | 0 stall cycles | bench `workload` |
| Block-end stall | at most 80 cycles | 72 cycles | bench `workload` |
| Pass-through latency | constant, at most 6 cycles | 4 cycles, asserted for every beat | bench `workload`, `stalls` |
| Cost pass | at most 512 cycles | 149 cycles (polling bound; 140 by the RTL's schedule) | bench `workload` |
| Outline | about 3:2 at 54%, fixed at RTL freeze | 217.782 x 154.44 um, 1.41:1; partition 214.704 x 29.16 um | plan, floorplan check |
| Utilisation | 54% | partition 53.9% at the floorplan and 56.1% routed; band east of the sensor 53.1% placed and 57.7% routed (both held to 48.6% to 59.4%); west 41.0% and 45.3%; top 43.1% and 48.2% | plan, floorplan check, hist_engine 09 |
| Channels between partitions | at most 12 um | 3.24 um, no cells | floorplan check |
| Sensor | within 30 um of the centre, 4 um halo, no signal on M1 to M6 over it | 20.1 um, halo empty, R0, no signal wire over it | floorplan check, hist_engine 09 |
| Partition size | about 19,000 cells, 8 macros | 9,944 cells at synthesis, 10,534 routed | hist_partition 01, 07 |
| Top size | about 15,000 cells, 9 macros | 13,256 cells at synthesis (`COST_LANES` 2), 16,015 routed | hist_engine 09 |
| SLVT share | at most 32% at each level | partition 0.6%, top 1.1% | hist_engine 09, `checks/vt_share.py` |
| Static IR drop | 2.5% per rail, 1.5% at the sensor | top 1.35% (VDD) and 1.09% (VSS) of its 1.5% share, partition 0.962% of its 1.0%; sensor pins 0.04% (estimates, typical-only SRAM views) | hist_engine 09, hist_partition 07 |
| Scan | chains stitched by location, lengths as the plan gives | 11 chains shift intact; 860 and 861 flops a partition chain, 1,046 a top core chain, 34 the sensor chain; 5.2 us a load at 200 MHz | hist_engine 09, `checks/scan_shift.sh`, `checks/scan_check.py` |
| Sign-off | SIGNOFF PASS at every level | SIGNOFF PASS at both levels | run 09 |

Since run 09, and not part of the sign-off above:

- Top run 13 (commit 5bc1639, not clean) gave SIGNOFF PASS at `hist_engine`
  (setup +47.5 ps at SS, hold +8.1 ps at FF) and passed the hand-off views'
  own check (`make handoff-check`) on every item, which run 09's views failed
  on 20. The block's timing model is now written from flat timing of both
  levels, each partition clock pin has a buffer of its own (all four see
  19.3 to 21.9 ps at SS), and the ECO no longer reroutes the nets that a
  partition drives, which had put seven pins over the kit's 320 ps in run 11
  (records in `runs/`).
- A clean `make signoff` of 5bc1639 (run 14, 2 h 34 min) reproduced run 13:
  SIGNOFF PASS with `--release` at both levels, 15 of 16 steps passed, the
  view check passed 52 of 52 items.
- Runs 13 and 14 miss flat timing's hold at FF by 0.5 ps, at a merge register
  fed by a partition. The top's own timing reads that path through the
  partition's model, whose clock-to-output holds only the latest delay, and
  saw 12.2 ps of slack; the ECO left the net alone on that figure. Release
  1.0 waits for this to be closed and for a clean run.
- drc samples the die's windows (71 of 352). The side pins are cleared by
  construction (run 09 record).
- Margins that stay thin: partition drop 0.962% of its 1.0%, top plus
  partition 2.31% of 2.5% per rail (run 09).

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
| `make signoff` | every level from RTL to GDS, the sign-off command with `--release` (nothing may stand open in `signoff/pending`), the layout picture, the hand-off and every own check; fails where any fails |

The own checks cover what the sign-off command does not measure (the plan's
outline, utilisation, sensor placement and keep-out, pins, channels, layers,
SLVT share, flat timing across both levels, the drop at the sensor's pins,
scan chains and scan shift, and the four-state reset run). Each was seen to
fail once on a bad input (doc/verification.rst).

`make signoff` was run in one piece from a fresh clone at db11183 (run 09).
It took 2 h 22 min with `THREADS=6`.

`build/` holds every result and is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/`, `tests/cases/` | testbenches, reference model, directed cases |
| `views/` | sensor abstract, timing and simulation models, SRAM simulation models |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `formal/` | lane forwarding proof |
| `checks/` | own checks for what the sign-off command does not measure |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `doc/` | plan, interface, design review, verification, integration notes |
| `runs/` | table of runs and their records |
