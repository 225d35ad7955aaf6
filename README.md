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

**The design is not signed off.** The partition `hist_partition` is signed
off (SIGNOFF PASS, run 07); the top level has been placed, clock-tree built and globally
routed, and its detailed route, GDS and sign-off run are still to come. The
table gives the state of each target, and `signoff/pending` lists the open
items with their figures.

## Targets and results

Figures name the run that made them (records in `runs/`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, partition | 1.0 GHz at SS, every mode and corner | setup +15.3 ps at SS, hold +5.7 ps at FF, sign-off extraction | hist_partition 07 (sign-off) |
| Core clock, top | 1.0 GHz at SS | setup +4.9 ps at SS, hold +1.4 ps at FF after global route | hist_engine 04 |
| Throughput inside a block | 32 bytes a cycle, no stall | 0 stall cycles | bench `workload` |
| Block-end stall | at most 80 cycles | 72 cycles | bench `workload` |
| Pass-through latency | constant, at most 6 cycles | 4 cycles, asserted for every beat | bench `workload`, `stalls` |
| Cost pass | at most 512 cycles | 149 cycles (polling bound; 140 by the RTL's schedule) | bench `workload` |
| Outline | about 3:2 at 54% | 217.78 x 154.44 um, 1.41:1; partitions 55.6%, top 43.1% (east of the sensor 53.1%) | floorplan check, CI placement |
| Channels between partitions | at most 12 um | 3.24 um, no cells | floorplan check |
| Sensor | within 30 um of the centre, 4 um halo, R0 | 20.1 um, halo empty, R0 | floorplan check |
| Partition size | about 19,000 cells, 8 macros | 9,944 cells at synthesis, 10,534 routed | hist_partition 01, 05 |
| Top size | about 15,000 cells, 9 macros | 13,263 cells at synthesis (`COST_LANES` 2) | hist_engine 01 |
| SLVT share | at most 32% at each level | partition 0.6% | hist_partition 05 |
| Static IR drop | 2.5% per rail, 1.5% at the sensor | partition 0.962% of its 1.0% share (estimate, typical-only SRAM view); top not measured yet | hist_partition 07 |
| Sign-off | SIGNOFF PASS at every level | partition: SIGNOFF PASS; top: not run yet | hist_partition 07 |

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
| `make four-state` | four-state reset simulation in Icarus |
| `make signoff` | every level from RTL to GDS, the sign-off command and the own checks |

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
