# CLOCKS
create_clock -name core_clk -period 833 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Functional mode holds the scan enable low, so every scan flop takes its D input.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] hist_partition_1200.common.sdc]

# SCAN PORTS
# In this mode the chains hold functional data and the chip reads no scan_out.
# The budgets leave the partition the 150 ps that a chain end needs to its pin
# (clock to output 65 ps, the pin buffer, setup at the first flop).
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -max 650 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 650 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
