source flow/load.tcl
load_design $level_dir/4_pdn.odb
set_wire_parasitics
read_constraints [lindex $::env(TIMING_SDCS) 0]

# Signals on M2 to M6, as in routing, so that the congestion estimate sees the
# layers that the router will use. M1 holds only the cells' pins. A level that
# routes higher names its own layers.
set routing_layers [expr {[info exists ::env(PLACE_ROUTING_LAYERS)] ? $::env(PLACE_ROUTING_LAYERS) : "M2-M6"}]
set_routing_layers -signal $routing_layers -clock $routing_layers

# PORT BUFFERS
# Every signal port meets a buffer of its own, which the placer then draws to
# the pin. The port budgets allow for it. The scan ports are still unused
# here and get theirs when the chains are stitched. A level that buffers its
# ports later leaves PLACE_PORT_BUFFER unset.
if {[info exists ::env(PLACE_PORT_BUFFER)]} {
  buffer_ports -inputs -outputs -buffer_cell $::env(PLACE_PORT_BUFFER)
}

# GLOBAL PLACEMENT
# Timing-driven, so that the lane loops and the stream registers pull
# together, and routability-driven, so that the logic fanned out from each
# SRAM's west edge does not pile up at its pins.
tee -file $level_dir/reports/5_1_global_place.txt [list global_placement \
  -density $::env(PLACE_DENSITY) \
  -timing_driven \
  -routability_driven]

# The timing-driven passes insert buffers.
global_connect
write_db $level_dir/5_1_global_place.odb
