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

source [file join [file dirname [info script]] hist_partition_1200.common.sdc]

# SCAN PORTS
# The block's 550 ps at its north edge, the port buffer, a repeater and 125 um
# of M7 down to P3, and the offset, 710 ps. This leaves the partition 220 ps,
# so each chain starts and ends beside its pins.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -max 750 [get_ports {scan_in[*]}]
# The top reaches every partition's scan_in through its port buffer and a
# repeater, 15 ps or more.
set_input_delay {*}$core -min 15 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 750 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
