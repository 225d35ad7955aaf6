source flow/load.tcl
load_design $level_dir/6_2_global_route.odb

# DETAILED ROUTE
# The thread count is fixed, since the router's result depends on it.
set_thread_count $::env(ROUTE_THREADS)
set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)
detailed_route \
  -output_drc $level_dir/reports/6_3_route_drc.rpt \
  -save_guide_updates \
  -verbose 1

# ANTENNAS
check_antennas -report_file $level_dir/reports/6_3_antenna.rpt

write_db $level_dir/6_3_detail_route.odb
