source flow/load.tcl
load_design $level_dir/6_final.odb
read_spef $level_dir/6_final.spef

# CONSTRAINTS
# The functional constraints without port drivers, derates and output loads.
# The model would fold the driving cell into every arc and the derates into
# every delay, and the top applies its own. at_mean_arrival times the design
# while the file is read, so with the 5 fF of set_load in place every
# clock-to-output delay already held that load when the model's load tables
# added the chip's own. The commands do nothing while the file is read,
# sourced files included.
foreach command {set_driving_cell set_timing_derate set_load} {
  rename $command ${command}_skipped
  proc $command {args} {}
}
set ::clock_tree_built 1
read_constraints $::env(VIEWS_SDC)
foreach command {set_driving_cell set_timing_derate set_load} {
  rename $command {}
  rename ${command}_skipped $command
}

# CLOCK EDGE
# A level whose clock pin is driven by a parent's tree with a known edge
# names it per corner (VIEWS_CLOCK_EDGE_PS). A slower edge delays the
# level's own tree, and an ideal one would make the model early.
if {[info exists ::env(VIEWS_CLOCK_EDGE_PS)]} {
  set_input_transition [dict get $::env(VIEWS_CLOCK_EDGE_PS) $::env(CORNERS)] [get_ports $::env(VIEWS_CLOCK_PORT)]
}

# MODEL
write_timing_model -library_name $::env(SYNTH_TOP)_$::env(VIEW) -cell_name $::env(SYNTH_TOP) $level_dir/$::env(SYNTH_TOP)_$::env(VIEW).lib
