source flow/load.tcl
load_design $::env(IMAGE_DB)

# Cells, macros and pins only: at this scale every metal layer hides the cells.
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Blockages/*" visible true

set die [[ord::get_db_block] getDieArea]
save_image -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] -resolution 0.2 $::env(IMAGE_PNG)
