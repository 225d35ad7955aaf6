source flow/load.tcl
load_design $::env(VIEWS_SOURCE)

# Every layer that the partition uses is obstructed whole, so the top routes over it on M7 only.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/hist_partition.lef
