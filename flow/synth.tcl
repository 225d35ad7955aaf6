yosys -import

set top $::env(SYNTH_TOP)
set out $::env(LEVEL_DIR)
file mkdir $out/reports

# CELL LIBRARIES
# Every kit cell is known as a black box, so the RTL can instantiate the clock
# gate, while mapping uses the slow corner of the chosen threshold voltages.
foreach lib $::env(KIT_LIBS_SS) {
  read_liberty -lib $lib
}
set map_libs {}
foreach lib $::env(SYNTH_LIBS) {
  lappend map_libs -liberty $lib
}
set dont_use {}
foreach pattern $::env(KIT_DONT_USE) {
  lappend dont_use -dont_use $pattern
}

# RTL
set slang_args [list --top $top --threads $::env(THREADS) --ignore-assertions]
foreach name $::env(MACRO_NAMES) {
  lappend slang_args --blackboxed-module $name
}
if {![llength $::env(SYNTH_FILES)]} {
  error "no RTL files for $top"
}
read_slang {*}$slang_args {*}$::env(MACRO_MODELS) {*}$::env(SYNTH_FILES)
hierarchy -check -top $top

# slang copies the localparams of a black box's generate blocks onto its
# instances, and OpenSTA rejects a netlist with parameters on a Liberty cell
# (STA-0171). No macro takes a parameter, so all of them are removed.
set macro_cells [tee -q -s result.string dump {*}[lmap name $::env(MACRO_NAMES) {string cat t: $name}]]
set macro_parameters {}
foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $macro_cells] {
  lappend macro_parameters $name
}
foreach name [lsort -unique $macro_parameters] {
  setparam -unset $name {*}[lmap macro $::env(MACRO_NAMES) {string cat t: $macro}]
}

# GENERIC SYNTHESIS
# Registers that the RTL writes alike in several places, such as the count
# flops of the eight lanes, stay apart: merged, one flop would drive the lane
# loops of every tile across the partition. Unused and constant registers go
# first, then every register is kept from merging. ABC runs once, below, on
# the whole design with the real cells, and adders start from a Kogge-Stone
# carry tree instead of the kit's full-adder cells.
yosys proc
flatten
opt_expr
opt_clean
opt_dff
opt_clean
setattr -set keep 1 {t:$*dff*}
synth -top $top -flatten -noabc -extra-map +/choices/kogge-stone.v -run coarse:
opt_clean -purge

# REGISTER NAMES
# Each flop is named after the register bit that it drives, which keeps the
# netlist readable and lets equivalence match registers by name.
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}

# FLOPS
dfflibmap -liberty $::env(SYNTH_FLOP_LIB) {*}$dont_use
opt

# LOGIC
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell $::env(SYNTH_DRIVER_CELL)"
puts $constraints "set_load $::env(SYNTH_LOAD_FF)"
close $constraints
abc -D $::env(SYNTH_CLOCK_PS) -constr $out/abc.constr -script $::env(SYNTH_ABC_SCRIPT) {*}$map_libs {*}$dont_use
opt_clean -purge

# TIES AND FEEDTHROUGHS
hilomap -hicell {*}$::env(SYNTH_TIEHI) -locell {*}$::env(SYNTH_TIELO)
insbuf -buf {*}$::env(SYNTH_BUFFER)
splitnets
opt_clean -purge
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v

# REPORTS
set stat_libs $map_libs
foreach lib $::env(MACRO_LIBS) {
  lappend stat_libs -liberty $lib
}
tee -q -o $out/reports/1_synth_stat.txt stat {*}$stat_libs

proc count_cells {selection} {
  return [llength [tee -q -s result.string select -list {*}$selection]]
}
set total [count_cells "$top/c:*"]
set macros 0
foreach name $::env(MACRO_NAMES) {
  incr macros [count_cells "$top/t:$name"]
}
set flops [count_cells "$top/t:DFF* $top/t:SDF*"]
set gates [count_cells "$top/t:ICG*"]
set buffers [count_cells "$top/t:BUF* $top/t:HB* $top/t:INV* $top/t:CKINV*"]
set ties [count_cells "$top/t:TIE*"]
set cells [expr {$total - $macros}]
set report [open $out/reports/1_synth_cells.txt w]
puts $report [format "%-22s %7d" "standard cells" $cells]
puts $report [format "%-22s %7d" "  flops" $flops]
puts $report [format "%-22s %7d" "  clock gates" $gates]
puts $report [format "%-22s %7d" "  buffers, inverters" $buffers]
puts $report [format "%-22s %7d" "  ties" $ties]
puts $report [format "%-22s %7d" "  logic" [expr {$cells - $flops - $gates - $buffers - $ties}]]
puts $report [format "%-22s %7d" "macros" $macros]
foreach {vt tag} {RVT R LVT L SLVT SL} {
  set n [count_cells "$top/t:*_ASAP7_75t_$tag"]
  puts $report [format "%-22s %7d %5.1f%%" "  $vt" $n [expr {100.0 * $n / max($cells, 1)}]]
}
close $report
