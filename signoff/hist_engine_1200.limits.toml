kind = "block"
kit = "asap7"
cells = 30000

[limits]
ir_drop_pct = 1.25

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram7_64x28 = 0.72, pm_sensor = 0.105 }

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "sensor_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "lit_in_*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "lit_out_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "hist_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "sensor_alarm"
modes = ["func"]
output_ns = [0.0, 8.0]

[[goal]]
figure = "bench_in_block_stall_cycles"
max = 0

[[goal]]
figure = "bench_block_end_cycles"
max = 80

[[goal]]
figure = "bench_pass_latency_cycles"
max = 6

[[goal]]
figure = "bench_cost_pass_cycles"
max = 512

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "die_area_um2"
max = 33634.3

[[goal]]
figure = "throughput_gbyte_s"
value = "32.0 / period_ns"
min = 38.4
