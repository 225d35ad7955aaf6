# CLOCKS
set core_period 833
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name sensor_clk -period 20000 [get_ports sensor_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Functional mode holds the scan enable low, so every scan flop takes its D input
# and the sensor macro's clock gate is open.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] hist_engine_1200.common.sdc]

# SCAN PORTS
# On the north edge beside the register port. In this mode the chains hold
# functional data and the chip reads no scan_out, so the ports take the east
# stream's 450 ps, which the path from P3's chain ends to the edge meets.
set_input_delay {*}$core -max 450 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set_output_delay {*}$core -max 450 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_input_delay {*}$sensor -max 450 [get_ports {scan_in[10]}]
set_input_delay {*}$sensor -min 0 [get_ports {scan_in[10]}]
set_output_delay {*}$sensor -max 450 [get_ports {scan_out[10]}]
set_output_delay {*}$sensor -min 0 [get_ports {scan_out[10]}]
# scan_en is 0 in this mode, so every scan flop takes its D input and no
# scan_in value reaches a register: the sign-off equivalence check holds the
# netlists, with scan_en at 0, to the RTL, in which scan_in drives nothing.
# Shift mode times these paths for setup; hold stays in both modes.
set_false_path -setup -from [get_ports {scan_in[*]}]

# SENSOR ALARM
set_output_delay {*}$sensor -max 8000 [get_ports sensor_alarm]
set_output_delay {*}$sensor -min 0 [get_ports sensor_alarm]

# CROSSINGS
# core_clk and sensor_clk are asynchronous, and every path between them ends at
# a synchroniser's first stage or at data that a synchronised flag loads two or
# more cycles later. One core period bounds each path well inside that.
# Core to sensor: the transfer request and the transfer register.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks sensor_clk]
# Sensor to core: the reading toggle, the alarm, the sensor reset state and the
# reading holding register.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks sensor_clk] -to [get_clocks core_clk]
# No hold check between edges of unrelated clocks, core to sensor.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks sensor_clk]
# No hold check between edges of unrelated clocks, sensor to core.
set_false_path -hold -from [get_clocks sensor_clk] -to [get_clocks core_clk]

# RESETS
# core_rst_n asserts asynchronously, and its synchroniser retimes the release.
# The assertion is bounded to one core period.
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
# The release reaches only the synchroniser, which retimes it, so no removal check.
set_false_path -hold -from [get_ports core_rst_n]
# sensor_rst_n into the sensor domain's synchroniser, bounded the same way.
set_max_delay -ignore_clock_latency $core_period -from [get_ports sensor_rst_n]
# The sensor domain's synchroniser retimes the release, so no removal check.
set_false_path -hold -from [get_ports sensor_rst_n]
