source flow/load.tcl
load_design $::env(VIEWS_SOURCE)
set role $::env(VIEWS_ROLE)

# A database whose clock port drives a buffer has its tree, and its clocks
# are then propagated.
set ::clock_tree_built 0
foreach iterm [[[[ord::get_db_block] findBTerm core_clk] getNet] getITerms] {
  if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    set ::clock_tree_built 1
  }
}

# CONSTRAINTS
# The functional constraints without their port drivers and output loads: write_timing_model would fold the driving
# cell into every arc, and the top times its own drivers. at_mean_arrival times the design while the file is read,
# so a set_load left in place put the 5 fF into every clock-to-output delay under the model's own load tables. Both
# commands do nothing while the file is read, sourced files included.
foreach command {set_driving_cell set_load} {
  rename $command ${command}_skipped
  proc $command {args} {}
}
read_constraints [lindex $::env(TIMING_SDCS) 0]
foreach command {set_driving_cell set_load} {
  rename $command {}
  rename ${command}_skipped $command
}

# CLOCK EDGE
# The edge that the top's tree delivers at a partition's clock pin, as in
# flow/timing_model.tcl. Before the partition's tree is built its clocks are
# ideal, and the edge then moves only the model's clock tree path.
set_input_transition [dict get $::env(VIEWS_CLOCK_EDGE_PS) $::env(CORNERS)] [get_ports $::env(VIEWS_CLOCK_PORT)]

# MODEL
set_wire_parasitics
estimate_parasitics -placement
write_timing_model -library_name hist_partition_$role -cell_name hist_partition $::env(VIEWS_DIR)/hist_partition_$role.lib
