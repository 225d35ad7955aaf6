source flow/load.tcl
load_design $level_dir/6_3_detail_route.odb

# FILL
# Plain fill cells, which hold nothing but the rails. The kit's decap cells
# obstruct M1, where signals may already run.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose -report_file_name $level_dir/reports/6_4_check_placement.rpt

write_db $level_dir/6_4_fill.odb
