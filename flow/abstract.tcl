source flow/load.tcl
load_design $level_dir/6_final.odb

# Every layer that the partition uses is obstructed whole, so the top routes
# over it on M7 only.
write_abstract_lef -bloat_occupied_layers $level_dir/$::env(SYNTH_TOP).lef
