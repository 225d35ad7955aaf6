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
# The budgets leave the partition the 163 ps that a chain end needs to its pin
# (clock to output 65 ps, the pin buffer, setup at the first flop, and the
# hold buffers that shift needs). The top reaches every partition's scan_in
# through its port buffer and a repeater, 15 ps or more.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -max 640 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 15 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 640 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
# scan_en is 0 in this mode, so every scan flop takes its D input and no
# scan_in value reaches a register: the sign-off equivalence check holds the
# netlist, with scan_en at 0, to the RTL, in which scan_in drives nothing.
# Shift mode times these paths for setup; hold stays in both modes.
set_false_path -setup -from [get_ports {scan_in[*]}]
