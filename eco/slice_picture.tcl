# ============================================================================
# slice_picture.tcl : PNG of the ECO slice with the ECO's cells highlighted
# ============================================================================
# Run by make eco-slice-picture in the ECO's ORFS work folder. The cells
# that the start database does not hold (the edit's and the repair's, fill
# aside) are highlighted; everything else is drawn as in the partitions' pictures.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(RESULTS_DIR)/eco_0_start.odb
set start_names [dict create]
foreach inst [[[$start_db getChip] getBlock] getInsts] {
  dict set start_names [$inst getName] 1
}

set block [ord::get_db_block]
set added 0
set fill 0
foreach inst [$block getInsts] {
  if {![dict exists $start_names [$inst getName]]} {
    # Fill taken out and put back under new names is not the ECO's logic
    if {[[$inst getMaster] isFiller]} {
      incr fill
      continue
    }
    gui::highlight_inst [$inst getName] 0
    incr added
  }
}
if {$added == 0} {
  puts "Error: slice_picture.tcl, no cell of 6_final.odb is new against eco_0_start.odb"
  exit 1
}

set die [$block getDieArea]
set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

gui::clear_selections
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true

set picture $::env(WORK_HOME)/vlsu_slice_eco_final.png
save_image -area $area -width 1400 $picture
puts "Picture: $picture, $added cells of the ECO highlighted, $fill new fill cells not"
