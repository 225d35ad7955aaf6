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
# The functional constraints without their port drivers: write_timing_model would fold the driving cell into
# every arc, and the top times its own drivers. set_driving_cell does nothing while they are read, sourced
# files included.
rename set_driving_cell set_driving_cell_skipped
proc set_driving_cell {args} {}
read_constraints [lindex $::env(TIMING_SDCS) 0]
rename set_driving_cell {}
rename set_driving_cell_skipped set_driving_cell

# MODEL
set_wire_parasitics
estimate_parasitics -placement
write_timing_model -library_name hist_partition_$role -cell_name hist_partition $::env(VIEWS_DIR)/hist_partition_$role.lib
