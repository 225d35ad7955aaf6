# CLOCKS
create_clock -name core_clk -period 5000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Shift mode holds the scan enable high, so every scan flop takes its scan input
# and the merge chain's clock gate is held open.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] hist_partition.common.sdc]
