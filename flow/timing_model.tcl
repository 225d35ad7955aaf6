source flow/load.tcl
load_design $level_dir/6_final.odb
read_spef $level_dir/6_final.spef

# CONSTRAINTS
# The functional constraints without port drivers and derates. The model
# would fold the driving cell into every arc and the derates into every
# delay, and the top applies its own. Both commands do nothing while the file
# is read, sourced files included.
foreach command {set_driving_cell set_timing_derate} {
  rename $command ${command}_skipped
  proc $command {args} {}
}
set ::clock_tree_built 1
read_constraints $::env(VIEWS_SDC)
foreach command {set_driving_cell set_timing_derate} {
  rename $command {}
  rename ${command}_skipped $command
}

# MODEL
set top $::env(SYNTH_TOP)
write_timing_model -library_name ${top}_$::env(VIEW) -cell_name $top $level_dir/${top}_$::env(VIEW).lib
