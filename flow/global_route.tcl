source flow/load.tcl
source flow/report.tcl
load_design $level_dir/6_1_cts.odb
set_wire_parasitics
set ::clock_tree_built 1
read_constraints [lindex $::env(TIMING_SDCS) 0]

# LAYERS
# Signals stay on the specification's M1 to M6, and the tree on the layers
# whose resistance the flow estimated for it.
set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(ROUTE_SIGNAL_LAYERS) $::env(ROUTE_LAYER_ADJUSTMENT)
# A level may set single layers apart (ROUTE_LAYER_ADJUSTMENTS, layer and
# value pairs).
if {[info exists ::env(ROUTE_LAYER_ADJUSTMENTS)]} {
  foreach {layer value} $::env(ROUTE_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $value
  }
}

# GLOBAL ROUTE
global_route \
  -congestion_report_file $level_dir/reports/6_2_congestion.rpt \
  -verbose
estimate_parasitics -global_routing
report_stage 6_2_global_route_before_repair

# TIMING REPAIR
# What the routed wires cost after the tree's estimate, with the routes kept
# up to date for the cells that move. A second round starts from the
# legalised cells and their new routes: after the first, hold buffers that
# legalisation had moved left FF hold at -10.8 ps where repair had seen
# +3.3 ps.
foreach round {1 2} {
  global_route -start_incremental
  repair_design {*}[repair_design_margin]
  repair_timing -setup -setup_margin $::env(REPAIR_SETUP_MARGIN_PS) -repair_tns 100
  repair_timing -hold -hold_margin $::env(REPAIR_HOLD_MARGIN_PS)
  detailed_placement
  global_route -end_incremental -congestion_report_file $level_dir/reports/6_2_congestion_repaired.rpt
  estimate_parasitics -global_routing
  report_stage 6_2_global_route_round_$round
}
check_placement -verbose -report_file_name $level_dir/reports/6_2_check_placement.rpt
global_connect
report_stage 6_2_global_route
write_db $level_dir/6_2_global_route.odb
