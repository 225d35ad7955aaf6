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

# PARTITION CLOCK EDGE
# The top's tree drives each partition's clock pin with a real edge, and a
# slower edge delays the partition's own tree (18 ps at SS with 48 ps rather
# than an ideal edge). The figures are the slowest edge at a partition's clock
# pin in top run 07, at u_partition_0 (71.8 ps at SS, 62.0 ps at TT, 58.4 ps
# at FF), rounded up to the next 5 ps.
set top $::env(SYNTH_TOP)
if {$top eq "hist_partition"} {
  set_input_transition [dict get {SS 75 TT 65 FF 60} $::env(CORNERS)] [get_ports core_clk]
}

# MODEL
write_timing_model -library_name ${top}_$::env(VIEW) -cell_name $top $level_dir/${top}_$::env(VIEW).lib
