source flow/load.tcl
load_design $level_dir/6_final.odb

# Every layer that the level uses is obstructed whole, so the level above
# routes over it only on higher layers.
write_abstract_lef -bloat_occupied_layers $level_dir/$::env(SYNTH_TOP).lef
