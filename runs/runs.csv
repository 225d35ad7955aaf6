level,run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,notes
hist_partition,01,f85cadb,detail_place,17.8,0,-6.9,0.0986,,6243,first synthesis 9944 cells; die 192.672 x 32.4 um at 54.9%; ideal clocks
hist_engine,01,f85cadb,detail_place,15.6,0,-5.8,0.0999,,32979,first synthesis 13263 cells at COST_LANES 2; die 195.75 x 168.48 um; ideal clocks
hist_partition,02,f85cadb,global_route,14.4,0,-1.4,0,,6243,118 rows 32.4 um die; repaired at global route; 81352 um of wire; SS hold -3.4 ps
hist_partition,02,f85cadb,global_route,6.8,0,3.6,0,,6261,106 rows 29.16 um die (kept); block 217.8 x 154.4 um; 87406 um of wire
hist_partition,03,f85cadb,cts,17.3,0,4.5,,,6261,placement estimate after repair; SRAM clocks 34 to 38 ps early; latency 212 to 285 ps; SLVT 0.7%
hist_partition,04,f85cadb,eco,23.4,0,5.2,0,0,6261,own extraction; two repair rounds at global route; 4 ECO hold buffers; 10534 cells; SLVT 0.6%
hist_partition,05,f85cadb,signoff,15.3,0,5.7,0,0,6261,sign-off extraction; all design checks pass; record open; IR 0.962% of 1.0% after M6 pitch 4.86 um
hist_partition,06,f85cadb,scan_shift,,,,,,6261,both chains (860 and 861 flops) shift intact; swapped-link copy fails
hist_partition,07,9384f4a,signoff,15.3,0,5.7,0,0,6261,SIGNOFF PASS with --record; 27 checks passed
hist_engine,02,,detail_place,-13.1,,,0.195,,33634,make reproduces placement around the 29.16 um partition; 217.782 x 154.44 um; reg_rdata before repair; ideal clocks
hist_engine,03,,cts,11.1,0,5.2,,,33634,own tree with partition views from a database with its tree; bank SRAMs on leaf nets; 14068 cells; SLVT 0.1%
hist_engine,04,,global_route,4.9,0,1.4,46,,33634,CUGR; repeaters over partitions removed before the tree; M7 unreserved; four nets round a partition
hist_engine,05,,signoff,50.0,0,-1.4,0,37,33634,first routed top (scripts landed with its fixes in 9616e16); sign-off FAIL on hold at FF, clock slew at TT, IR 4.6%, pin shorts, GDS merge, fin pitch and M6 rules; flat setup -21.4 ps
hist_engine,06,758e785,signoff,39.4,0,15.0,0,2,33634,second routed top; sign-off FAIL on port skew 52.8 ps, one clock pin at 68 ps, one pin short, IR 1.84% and 2.07% at the bank SRAMs, M4.S.2 at lit_in_valid; flat timing, scan and floorplan checks pass
hist_engine,07,0828532,signoff,30.7,0,14.4,0,2,33634,third routed top; sign-off FAIL on drc only (M4.S.2 at lit_in_valid, 2 markers); IR 1.35%; recorded; own checks pass; flat setup +38.6 ps and hold +2.0 ps
hist_engine,08,75ac616,signoff,43.8,0,15.0,0,,33634,0.2 um pins; stopped after a short of lit_in_valid to a VSS via pad and 85.9 ps clock slew at TT; flow's own extraction figures; pin length reverted
hist_engine,09,db11183,signoff,39.4,0,14.2,0,0,33634,first clean make signoff from a fresh clone; SIGNOFF PASS at both levels (partition identical to run 07); 13 of 13 steps passed in 2 h 22 min; margin pairs 0.396 um in; tree at 30.6 ps TT; flat setup +34.5 ps and hold +4.0 ps; recorded
hist_engine,10,7c875d4,signoff,22.2,0,11.7,0,0,33634,view and abstract fixes in a full top run (not clean; partition from run 09); abstract inside the outline; FAIL on 2 slew pins at SS after the ECO; levels and record fail from the folder set-up; view check 14 items fail
hist_engine,11,8b9dd14,signoff,5.0,0,10.8,0,,33634,partition clock pins buffered (edges 19.3-21.9 ps SS); not clean (partition from run 09); sign-off stopped after gatesim: electrical FAIL on 7 partition-driven merge pins (up to 403 ps at SS) rerouted by the ECO; view check 9 items fail, 2 with the block model written from flat timing
hist_engine,12,9a52059,signoff,-3.0,-3.0,,0,,33634,flat-written block model and ECO keeping partition nets; not clean; sign-off stopped after routing: electrical pass, setup FAIL -3.0 ps at SS on merge_data[50] (18 repeaters round P0 from the slew repair after hold); view check and flat timing void (read run 11 SPEF)
hist_engine,13,5bc1639,signoff,47.5,0,8.1,0,0,33634,not clean; SIGNOFF PASS (30 checks) in a --record run; view check passes (worst 4.8 ps); flat hold FAIL -0.5 ps at FF on a partition-driven merge endpoint that the ECO kept (partition model holds the latest clock-to-output only)
hist_engine,14,5bc1639,signoff,47.5,0,8.1,0,0,33634,clean make signoff from a fresh clone (2 h 34 min); SIGNOFF PASS with --release at both levels; 15 of 16 steps pass; own flat timing fails hold at FF by 0.5 ps (same as run 13); view check 52 of 52
hist_engine,15,569425c,signoff,49.6,0,10.2,0,0,33634,not clean (partition from run 07); early derate 0.89 on the partition model at the top; SIGNOFF PASS with --release (31 checks); flat timing passes (setup +35.2 ps SS, hold +5.9 ps FF); view check 52 of 52; floorplan, SLVT and sensor drop pass
hist_engine,16,569425c,signoff,49.6,0,10.2,0,0,33634,release 1.0: clean make signoff from a fresh clone (2 h 24 min) then make handoff; 16 of 16 steps; SIGNOFF PASS with --release at both levels; flat timing passes (hold +5.9 ps FF); view check 52 of 52; same netlist and DEF as run 15
hist_engine,17,e82c6f3,eco,50.2,0,9.9,0,0,33634,release 1.1 ECO development run from run 16's database (not clean); first attempt cut 16 patch inputs from their QN nets (structure, equiv, rtl, gatesim failed); then SIGNOFF PASS (31 checks) with --record; 112 cells added, 0 removed or moved, 228 nets rerouted; flat setup +35.9 ps SS, hold +6.0 ps FF; chains 1055 1055 34
hist_engine,18,1d199b4,signoff,50.2,0,9.9,0,0,33634,release 1.1: clean make signoff from a fresh clone (2 h 57 min) then make handoff; 23 of 23 steps; SIGNOFF PASS with --release at hist_partition (29 checks) hist_engine (31) and hist_engine_eco (32); release 1.0 netlists and DEF equal run 16's; ECO 112 cells added 0 moved 228 nets rerouted; flat setup +35.9 ps SS hold +6.0 ps FF; view check 70 of 70
hist_partition,08,c01025e,signoff,-8.2,-13.6,-1.4,0,1,6286,1200 MHz grade first run; ring east FIFO with AO22 select; placed +8.6 ps ideal; final SS -7.4 FF hold -2.2; sign-off fails slew (331 ps at FF) slack sdc drc (1 V0.M1.AUX.3) goals (die 215.568 um wide); see record
hist_partition,09,5ff4c34,signoff,3.7,0,10.3,0,0,6260.8,1200 MHz grade; tile width given (outline kept); slew margin 20%; hold margin 10 ps; SIGNOFF PASS (28 checks) with the final budgets and --record; drop 1.022% VDD 0.972% VSS of 1.25%; power 70.1 mW; SLVT 0.6% at placement; built in build/grade_1200_p2
hist_engine,19,c01025e,detail_route,-86.9,-426.8,-45.4,,,33760,1200 MHz grade development top on partition run 08's views (0.86 um too wide) and before on interim views (1449 ps of insertion, 264 delay buffers); stopped; see run 20's record
hist_engine,20,5ff4c34,signoff,-97.4,-667.5,-3.2,146,,33634,1200 MHz grade first top on partition run 09; placed +10.4 ps ideal; CTS -1.2 ps; ECO hold buffers after the register port's 90 um wire left setup -97 ps at SS; slew 418 ps on two merge outputs; leaf 60.2 ps at TT; drop 0.86%/0.87% of 1.25%; floorplan scan SLVT pass; view check 79 of 82
hist_engine,21,7272328,cts,-1293.0,-90259.4,-12.5,,,33634,1200 MHz grade second top: register port registers and pin gates moved to the north margin; placed -4.5 ps ideal (+175 ps on the register inputs); routed estimate -1293 ps on the moved registers' own long wires; repair stopped on RSZ-0074; see run 20's record
hist_partition,10,d777925,final,2.1,0,10.1,0,0,6260.8,1200 MHz grade partition with the final budgets (development); first global route overflowed by 111 over lane 4's SRAM; M4 and M6 reserve 15%; final flow figures; no sign-off run on it
hist_engine,22,74d510b,global_route,-1059.0,-9206.1,-5.1,,,33634,1200 MHz grade: register port read side in the north margin; local nets routed through the band and back (reg_rdata[29] behind 21 repeaters); stopped at detailed routing
hist_engine,23,64ff55b,final,-171.1,-867.2,12.1,,,33634,1200 MHz grade: register port in the band's top rows below the pins; global route -99.1 (one input detoured through the west margin); ECO's BUFx2 hold buffers beside the input drivers left -171 ps; flow figures; no sign-off run
hist_partition,11,64ff55b,signoff,2.1,0,10.1,0,0,6260.8,first clean release run (top run 24); SIGNOFF FAIL hist_partition_1200 on electrical only: one 123-load net 355 ps at FF; 28 passed
hist_engine,24,64ff55b,global_route,-62.1,-861.3,-63.1,,,33634,first clean release run stopped at 07:05 with the grade top in detailed routing; 106 register port registers on one leaf (239 ps edge); release 1.0 and 1.1 levels had not reached sign-off
hist_partition,12,cbfd3df,global_route,6.8,0,10.1,0,,6260.8,1200 MHz grade partition with at most 64 loads a net (development); stopped in detailed routing when release run 26 started
hist_partition,13,cbfd3df,signoff,6.4,0,8.9,0,0,6260.8,release run 26's grade partition: fanout at most 64; SIGNOFF PASS hist_partition_1200 with --release (29 checks); chains 874/875; shift and late select pass; 70.1 mW
hist_engine,25,cbfd3df,eco,-16.3,-20.1,8.5,,,33634,1200 MHz grade dev top with the stray-leaf bound on run 24's placed top: global route +3.7 ps SS hold +15.7/+6.7; before the ECO -16.3; ECO crashed (freed paths) then stopped on DRT-1231; both fixed; stopped for run 27
hist_engine,26,cbfd3df,signoff,-215.3,-585.4,14.5,,,33634,second release run: releases 1.0/1.1 netlists and DEF equal runs 16/18; grade partition SIGNOFF PASS; grade top +3.9 ps SS before its ECO, -215 ps after (ECO BUFx2 beside the register port's input drivers); VSS drop 1.267%; SIGNOFF FAIL hist_engine_1200
hist_engine,27,e0c0a88,eco,-151.5,-393.5,14.4,,,33634,1200 MHz grade dev: run 26's pre-ECO top with BUFx4 beside the long-wire drivers: -152 ps and a 438 ps edge after the reroute; rule withdrawn in 17caf3a; no sign-off
hist_partition,14,a1a9ed1,signoff,6.4,0.0,8.9,,,6260.8,1200 MHz grade partition built again on a new machine in the development folder: SIGNOFF PASS --release; every figure equal to partition run 13's
hist_engine,28,a1a9ed1,signoff,50.2,0.0,9.9,,0,33634,release 1.1.1 development: releases 1.0 and 1.1 built again in an empty folder; the mend's ECO on release 1.1's top (2 NOR2s to INVx1s; 18 nets rerouted; 0 DRC); sign-off failed levels (partition not yet judged) goals (18 of 16 nets) and record (no rows) before the fixes
hist_engine,29,a1a9ed1,signoff,-20.6,-39.3,1.0,214,,33634,1200 MHz grade dev top with the mend: M7 0.416 um straps gave GR -61.5 (register port wires detoured); 0.288 um corridor at x 40-85 gave GR -13.6; ECO hold buffer beside address_q[4] -20.6 at sign-off; merge slew 422 ps; leaf edge 62.4 ps TT; drop 0.80%/0.85%
hist_partition,15,809a536,signoff,6.4,0.0,8.9,,,6260.8,1200 MHz grade partition in release run 30: equal to partition runs 13 and 14 byte for byte; SIGNOFF PASS --release
hist_engine,30,809a536,signoff,50.2,0.0,9.9,,0,33634,third release run: releases 1.0 1.1 and 1.1.1 SIGNOFF PASS --release with every own check (netlists and DEF equal run 28's); grade top SIGNOFF FAIL -80.9 ps on P0's merge outputs (GR -281.8 ps with register port detours) slew 416 ps record; drop 1.07%/1.18%; clocks pass; 41 of 44 steps 1 h 48 min
hist_engine,31,e5e033a,signoff,-2.1,-2.1,9.0,64,35,33634,1200 MHz grade dev top with no M7 straps over the register port's and merge pins' columns: GR -74.3 overflow 64; no merge detour; before ECO -11.3; after ECO flow +6.9 but sign-off -2.1 ps at reg_wdata[4]; ECO router left 35 rail-to-clock spacing violations; drop 1.15%/1.22%; slew and clocks pass
