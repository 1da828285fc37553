# ============================================================================
# picture.tcl : PNG of a top stage
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
set stage 6_final
if {[info exists ::env(PICTURE_STAGE)]} {
  set stage $::env(PICTURE_STAGE)
}
load_design $stage.odb $stage.sdc

gui::clear_highlights -1
gui::clear_selections
gui::fit

# Cells, partitions and blockages
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true

set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -width 2000 $::env(REPORTS_DIR)/${stage}_top.png

# Supply mesh
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Shape Types/Routing/*" visible true
save_image -area $area -width 2000 $::env(REPORTS_DIR)/${stage}_top_grid.png
