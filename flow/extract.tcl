source flow/load.tcl
source flow/report.tcl
load_design $level_dir/$::env(EXTRACT_NAME).odb
set_wire_parasitics
set ::clock_tree_built 1
read_constraints [lindex $::env(TIMING_SDCS) 0]

# PARASITICS
# The kit's rules have a single corner, so one SPEF serves every corner.
# Extraction rewrites the wires in memory, so this session writes no
# database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
write_spef $level_dir/$::env(EXTRACT_NAME).spef
foreach corner [sta::scenes] {
  read_spef -corner $corner $level_dir/$::env(EXTRACT_NAME).spef
}
report_stage $::env(EXTRACT_NAME)_extracted
