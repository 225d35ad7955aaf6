source flow/load.tcl
source flow/report.tcl
load_design $level_dir/6_1_cts.odb
set_wire_parasitics
set ::clock_tree_built 1
read_constraints [lindex $::env(TIMING_SDCS) 0]

# LAYERS
# Over the partitions only M7 is free, so every wire that crosses one runs
# north to south there, the clock's trunk included. M8 and M9 carry only the
# supply.
set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(ROUTE_SIGNAL_LAYERS) $::env(ROUTE_LAYER_ADJUSTMENT)
# The partitions' merge pins stand three M5 tracks apart, so a bus from P0 or
# P3 takes nearly every M7 track above its pins, and with the stock reserve
# some of its wires went round the partitions. M7 keeps its full capacity.
set_global_routing_layer_adjustment $::env(ROUTE_CROSSING_LAYER) 0

# GLOBAL ROUTE
# The tool's default router finds no capacity on M7 over the partitions and
# either overflows M3 there or detours through the side margins, so the top
# is routed with its CUGR engine, which uses M7. Its few overflows, at the
# partitions' crowded merge pins, are left to the detailed router. Timing was
# repaired on such a route at the end of the clock tree stage.
global_route -use_cugr -allow_congestion \
  -congestion_report_file $level_dir/reports/6_2_congestion.rpt \
  -verbose
estimate_parasitics -global_routing
report_stage 6_2_global_route
write_db $level_dir/6_2_global_route.odb
