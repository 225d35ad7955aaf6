# The block's timing model for one corner, written in sta from flat timing of
# both levels: the top's netlist and SPEF with the partition's netlist and
# SPEF under each of its four instances. Arcs through a partition then follow
# the partition's own cells at the edge and slew that the top delivers to
# each instance's pins, which one model of the partition cannot: written from
# the top with the partition's model, the block's model missed flat timing by
# up to 16.7 ps at SS at the partitions' scan and stream inputs (top run 11),
# since that model's setup and hold are scalars taken at one input edge.
#
# Environment: BLOCK_LIBS (the corner's Liberty files, every macro but the
# partition), BLOCK_TOP_NETLIST, BLOCK_TOP_SPEF, BLOCK_PARTITION_NETLIST,
# BLOCK_PARTITION_SPEF, BLOCK_SDC (the functional constraints), BLOCK_VIEW
# (slow, typical or fast), BLOCK_LIB (the model to write).
proc fail {message} {
  puts "ERROR: $message"
  exit 1
}

# LIBRARIES
# The kit's timing groups on output pins each warn once and are ignored.
suppress_msg 1212
foreach lib $::env(BLOCK_LIBS) {
  read_liberty $lib
}

# NETLISTS AND PARASITICS
foreach path [list $::env(BLOCK_PARTITION_NETLIST) $::env(BLOCK_TOP_NETLIST) $::env(BLOCK_TOP_SPEF) \
    $::env(BLOCK_PARTITION_SPEF) $::env(BLOCK_SDC)] {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}
read_verilog $::env(BLOCK_PARTITION_NETLIST)
read_verilog $::env(BLOCK_TOP_NETLIST)
link_design hist_engine
set partitions [lmap cell [get_cells -filter "ref_name == hist_partition" *] {get_full_name $cell}]
if {[llength $partitions] != 4} {
  fail "expected 4 partition instances, found [llength $partitions]"
}
read_spef $::env(BLOCK_TOP_SPEF)
foreach partition $partitions {
  read_spef -path $partition $::env(BLOCK_PARTITION_SPEF)
}

# CONSTRAINTS
# The functional constraints without port drivers, derates and output loads,
# as in flow/timing_model.tcl: the model would fold the driving cell into
# every arc and the derates into every delay, and the chip applies its own.
foreach command {set_driving_cell set_timing_derate set_load} {
  rename $command ${command}_skipped
  proc $command {args} {}
}
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
foreach command {set_driving_cell set_timing_derate set_load} {
  rename $command {}
  rename ${command}_skipped $command
}

# MODEL
write_timing_model -library_name hist_engine_$::env(BLOCK_VIEW) -cell_name hist_engine $::env(BLOCK_LIB)
if {![file exists $::env(BLOCK_LIB)]} {
  fail "no model written"
}
puts "wrote $::env(BLOCK_LIB)"
