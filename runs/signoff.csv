name,figure,value
hist_engine,bench_block_end_cycles,72
hist_engine,bench_cost_pass_cycles,149
hist_engine,bench_cycles,5211
hist_engine,bench_in_block_stall_cycles,0
hist_engine,bench_pass_latency_cycles,4
hist_engine,cell_area_um2,2318.16
hist_engine,core_area_um2,33634.3
hist_engine,die_area_um2,33634.3
hist_engine,excepted_endpoints,152
hist_engine,exceptions,18
hist_engine,hold_slack_ns,0.010196
hist_engine,max_delays_ns,6
hist_engine,period_ns,1
hist_engine,power_mw,264.916
hist_engine,setup_slack_ns,0.049588
hist_engine,synth_cells,13256
hist_engine,timed_endpoints,10360
hist_engine,wire_length_um,96297.2
hist_engine_1200,bench_block_end_cycles,72
hist_engine_1200,bench_cost_pass_cycles,149
hist_engine_1200,bench_cycles,5277
hist_engine_1200,bench_in_block_stall_cycles,0
hist_engine_1200,bench_pass_latency_cycles,4
hist_engine_1200,cell_area_um2,2334.54
hist_engine_1200,core_area_um2,33634.3
hist_engine_1200,die_area_um2,33634.3
hist_engine_1200,excepted_endpoints,183
hist_engine_1200,exceptions,19
hist_engine_1200,hold_slack_ns,0.008567
hist_engine_1200,max_delays_ns,5.833
hist_engine_1200,period_ns,0.833
hist_engine_1200,power_mw,37.052
hist_engine_1200,setup_slack_ns,-0.097403
hist_engine_1200,synth_cells,13379
hist_engine_1200,throughput_gbyte_s,38.4154
hist_engine_1200,timed_endpoints,10441
hist_engine_1200,wire_length_um,98650.7
hist_engine_eco,bench_block_end_cycles,72
hist_engine_eco,bench_cost_pass_cycles,149
hist_engine_eco,bench_cycles,5214
hist_engine_eco,bench_in_block_stall_cycles,0
hist_engine_eco,bench_pass_latency_cycles,4
hist_engine_eco,cell_area_um2,2333.59
hist_engine_eco,core_area_um2,33634.3
hist_engine_eco,die_area_um2,33634.3
hist_engine_eco,excepted_endpoints,152
hist_engine_eco,exceptions,18
hist_engine_eco,hold_slack_ns,0.00988
hist_engine_eco,max_delays_ns,6
hist_engine_eco,period_ns,1
hist_engine_eco,power_mw,264.926
hist_engine_eco,setup_slack_ns,0.050239
hist_engine_eco,synth_cells,13444
hist_engine_eco,timed_endpoints,10432
hist_engine_eco,wire_length_um,98839.8
hist_engine_reading,bench_block_end_cycles,72
hist_engine_reading,bench_cost_pass_cycles,149
hist_engine_reading,bench_cycles,5214
hist_engine_reading,bench_in_block_stall_cycles,0
hist_engine_reading,bench_pass_latency_cycles,4
hist_engine_reading,cell_area_um2,2333.5
hist_engine_reading,core_area_um2,33634.3
hist_engine_reading,die_area_um2,33634.3
hist_engine_reading,excepted_endpoints,152
hist_engine_reading,exceptions,18
hist_engine_reading,hold_slack_ns,0.009914
hist_engine_reading,max_delays_ns,6
hist_engine_reading,period_ns,1
hist_engine_reading,power_mw,264.926
hist_engine_reading,setup_slack_ns,0.050152
hist_engine_reading,synth_cells,13369
hist_engine_reading,timed_endpoints,10432
hist_engine_reading,wire_length_um,98841
hist_partition,bench_cycles,4801
hist_partition,cell_area_um2,1522.49
hist_partition,core_area_um2,6144.83
hist_partition,die_area_um2,6260.77
hist_partition,excepted_endpoints,0
hist_partition,exceptions,2
hist_partition,hold_slack_ns,0.005709
hist_partition,period_ns,1
hist_partition,power_mw,58.4633
hist_partition,setup_slack_ns,0.015269
hist_partition,synth_cells,9944
hist_partition,timed_endpoints,9446
hist_partition,wire_length_um,71129.3
hist_partition_1200,bench_cycles,4801
hist_partition_1200,cell_area_um2,1563.54
hist_partition_1200,core_area_um2,6144.83
hist_partition_1200,die_area_um2,6260.77
hist_partition_1200,excepted_endpoints,2
hist_partition_1200,exceptions,3
hist_partition_1200,hold_slack_ns,0.010315
hist_partition_1200,period_ns,0.833
hist_partition_1200,power_mw,70.1448
hist_partition_1200,setup_slack_ns,0.003743
hist_partition_1200,synth_cells,9902
hist_partition_1200,timed_endpoints,9556
hist_partition_1200,wire_length_um,71783
