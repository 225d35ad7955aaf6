# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The lane SRAM has a typical view only, which stands for every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# PORT BUDGETS
# Budgets count from the mean clock arrival at the partition's registers, which
# the top's tree aligns with its own. Each is what the top spends ahead of or
# behind the pin in the worst of the four placements, where P0 and P3 reach the
# band over P1 and P2 on M7 (about 45 um), plus some margin for the top. SS
# estimates: register clock to output 65 ps, lightly loaded buffer 35 ps,
# buffer with 10 fF 55 ps, gate 40 ps, setup 30 ps, 45 um of M7 10 ps, and
# 30 ps of offset between the partition's tree and the top's. Minimum delays
# are 0, as at the block's ports.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# The top's share of each path is the same in ps as in the 1 GHz grade, so the
# budgets are too. The partition's own share is what shrinks.

# West stream: the block's 400 ps, the port buffer and 3 um of wire, plus the
# offset, 465 ps (release 1.0's flat timing reached the pins at 460 ps).
set_input_delay {*}$core -max 470 [get_ports {lit_in_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {lit_in_data[*]}]

# Block ports that fan out to all four partitions: the block's budget, the port
# buffer, a fan-out buffer, M7 and the offset. That is 550 ps for lit_in_valid
# (400 ps at the block) and 600 ps for lit_out_ready (450 ps). The 1 GHz grade
# added 50 ps to each, which the partition cannot spare at 833 ps.
set_input_delay {*}$core -max 550 [get_ports lit_in_valid]
set_input_delay {*}$core -min 0 [get_ports lit_in_valid]
set_input_delay {*}$core -max 600 [get_ports lit_out_ready]
# The top reaches every partition's pin through the port buffer and a
# repeater, so the earliest arrival is 15 ps.
set_input_delay {*}$core -min 15 [get_ports lit_out_ready]

# Top registers: clock to output, the reset gate in lit_in_ready, a fan-out
# buffer, M7 and the offset, 200 ps.
set_input_delay {*}$core -max 250 [get_ports {core_rst_n lit_in_ready lit_count_en merge_start}]
set_input_delay {*}$core -min 0 [get_ports {core_rst_n lit_in_ready lit_count_en merge_start}]

# East stream: 3 um of wire, the port buffer with the block's load (54 ps in
# release 1.0's flat timing), and the block's 450 ps, plus the offset, 534 ps.
set_output_delay {*}$core -max 540 [get_ports {lit_out_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {lit_out_data[*]}]

# Merge bus into the top's registers at the adder: M7, a repeater, setup and the
# offset, 125 ps, and two gates more for merge_busy. The partition's merge
# registers sit at the pins and need about 120 ps, so the slack is split.
set_output_delay {*}$core -max 500 [get_ports {merge_busy merge_valid merge_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {merge_busy merge_valid merge_data[*]}]
