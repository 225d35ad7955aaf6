source flow/load.tcl
load_design $::env(VIEWS_SOURCE)
set corner $::env(CORNERS)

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
write_timing_model -library_name hist_partition_$corner -cell_name hist_partition $::env(VIEWS_DIR)/hist_partition_$corner.lib
