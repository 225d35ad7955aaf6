yosys -import

set out $::env(ECO_DIR)

# CELL LIBRARIES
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

# SYNTHESIS
# The same steps as the top's synthesis, on the patch's logic alone.
read_verilog eco/symbols_logic.v
synth -top symbols_logic -flatten -noabc
opt_clean -purge
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}
dfflibmap -liberty $::env(SYNTH_FLOP_LIB) {*}$dont_use
opt
abc -D $::env(SYNTH_CLOCK_PS) -script $::env(SYNTH_ABC_SCRIPT) {*}$map_libs {*}$dont_use
opt_clean -purge
splitnets -ports
hilomap -singleton -hicell {*}$::env(SYNTH_TIEHI) -locell {*}$::env(SYNTH_TIELO)
insbuf -buf {*}$::env(SYNTH_BUFFER)
check -assert
tee -q -o $out/reports/symbols_logic_stat.txt stat {*}$map_libs
write_verilog -noattr $out/symbols_logic.v
write_blif -cname -impltf $out/symbols_logic.blif
