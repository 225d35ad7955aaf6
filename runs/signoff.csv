name,figure,value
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
