# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The bank SRAM has a typical view only, and the sensor's three views carry the
# same figures, so both count as typical-only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_64x28 */pm_sensor}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_64x28 */pm_sensor}]

# The partition's timing model holds one delay per clock-to-output arc, taken
# from the late analysis. The early analysis of the same path, through the
# same register, is 3.3 to 5.3% shorter (partition run 07, 288 output edges at
# SS, TT and FF), so the top's hold checks read partition-launched data too
# late. An early derate of 0.89 on the model's arcs stands for the global 0.95
# times the worst ratio, 0.947 at SS, with one point to spare. Flat timing
# times the partition's own cells and has no such cell to derate.
if {[llength [get_lib_cells -quiet */hist_partition]]} {
  set_timing_derate -early -cell_delay 0.89 [get_lib_cells */hist_partition]
}

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set sensor [at_mean_arrival sensor_clk]

# West stream
set_input_delay {*}$core -max 400 [get_ports {lit_in_valid lit_in_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {lit_in_valid lit_in_data[*]}]
set_output_delay {*}$core -max 400 [get_ports lit_in_ready]
set_output_delay {*}$core -min 0 [get_ports lit_in_ready]

# East stream and histogram
set_input_delay {*}$core -max 450 [get_ports {lit_out_ready hist_ready}]
set_input_delay {*}$core -min 0 [get_ports {lit_out_ready hist_ready}]
set_output_delay {*}$core -max 450 [get_ports {lit_out_valid lit_out_data[*] hist_valid hist_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {lit_out_valid lit_out_data[*] hist_valid hist_data[*]}]

# Register port
set_input_delay {*}$core -max 550 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$core -min 0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$core -max 550 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$core -min 0 [get_ports {reg_ack reg_rdata[*]}]

# Asynchronous resets: a clock only for check_setup, as each is bounded by a
# maximum delay with no hold check.
set_input_delay {*}$core 0 [get_ports core_rst_n]
set_input_delay {*}$sensor 0 [get_ports sensor_rst_n]
