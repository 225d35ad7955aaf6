source flow/load.tcl
load_design $level_dir/5_2_scan_stitch.odb
set_wire_parasitics
read_constraints [lindex $::env(TIMING_SDCS) 0]
estimate_parasitics -placement

# ELECTRICAL REPAIR
# Slew, capacitance and fanout after stitching, which loads every QN once
# more. Timing repair waits for the clock tree. The scan enable is constant in
# both modes, so the repair skips it unless its case analysis is lifted for
# the repair and set back to the functional value after it.
set scan_enable [get_ports $::env(SCAN_ENABLE)]
unset_case_analysis $scan_enable
repair_design
set_case_analysis 0 $scan_enable

# SETUP REPAIR
# A level may repair setup here against ideal clocks, so that its placement
# is judged against the period before the tree is built.
if {[info exists ::env(PLACE_REPAIR_SETUP_MARGIN_PS)]} {
  repair_timing -setup -setup_margin $::env(PLACE_REPAIR_SETUP_MARGIN_PS) -repair_tns 100
}
global_connect

# LEGALISATION
# A level may widen the legaliser's reach (x and y, in um) where global
# placement leaves cells far from the nearest rows.
set displacement {}
if {[info exists ::env(PLACE_MAX_DISPLACEMENT_UM)] && $::env(PLACE_MAX_DISPLACEMENT_UM) ne ""} {
  set displacement [list -max_displacement $::env(PLACE_MAX_DISPLACEMENT_UM)]
}
detailed_placement {*}$displacement
optimize_mirroring
detailed_placement {*}$displacement
check_placement -verbose -report_file_name $level_dir/reports/5_3_check_placement.rpt
write_db $level_dir/5_3_detail_place.odb

# REPORTS
# Placement-level estimate at SS: wire RC from the placed pins, clocks ideal.
estimate_parasitics -placement
set report $level_dir/reports/5_3_timing.txt
close [open $report w]
proc report {args} {
  tee -quiet -append -file $::report $args
}
report report_design_area
report report_worst_slack -max -digits 1
report report_worst_slack -min -digits 1
report report_tns -digits 1
report report_checks -path_delay max -group_path_count 3 -format end -digits 1
report report_checks -path_delay min -group_path_count 3 -format end -digits 1
report report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
if {[info exists ::env(TIMING_REPORT_PINS)] && $::env(TIMING_REPORT_PINS) ne ""} {
  report report_checks -path_delay max -to [get_pins -hierarchical $::env(TIMING_REPORT_PINS)] -format end -digits 1
}
report report_check_types -max_slew -max_capacitance -max_fanout -violators
report check_setup -verbose

set cells [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt] && ![string match TAPCELL* $master]} {
    dict incr cells $vt
  }
}
set total [tcl::mathop::+ {*}[dict values $cells]]
set vt_report [open $level_dir/reports/5_3_cells.txt w]
dict for {vt count} $cells {
  puts $vt_report [format "%-3s %7d %5.1f%%" $vt $count [expr {100.0 * $count / $total}]]
}
close $vt_report
