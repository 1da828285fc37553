# ============================================================================
# global_route_pre.tcl : strap trim and global routing layers
# ============================================================================

source $::env(FLOW_DIR)/vlsu/trim_straps.tcl

# The global router blocks the layer above a hard block's obstructions
# when that layer is its top routing layer, so with M7 on top no net
# crossed a partition, and the trunk went round the center's west edge
# (60 ps, run T14). With M8 in the range at no capacity, M7 over the
# center is free and no wire is given to M8, which carries the supply.
# global_route_post.tcl puts the range back for detailed routing.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-M8 -clock $::env(MIN_CLK_ROUTING_LAYER)-M8
set_global_routing_layer_adjustment M8 1.0

# The south slices' spine and lane nets and their repeaters fill the
# vertical channels beside the center, and with the stock 25% reserve on
# every layer the router needed 21 extra iterations to clear them (run
# T16c), after which repair at global route, whose incremental routes
# iterate as often, stalled. The vertical layers keep 15%.
foreach layer {M3 M5 M7} {
  set_global_routing_layer_adjustment $layer 0.15
}

# M7 stays closed over the partitions but for one gcell column over the
# center's middle, kept for the trunk. Nets that came down on M7 over a
# partition had to turn to M6 inside its edge, where M6 is blocked, and
# left 1,771 overflows at the slices' inner edges (run T16). A 10 um band
# over the center drew about 350 spine nets into it at the first pass
# (T16c), so the column keeps one track, which the trunk takes, being
# routed first.
proc close_m7 {lx ly ux uy adjustment} {
  set_global_routing_region_adjustment [list [ord::dbu_to_microns $lx] [ord::dbu_to_microns $ly] \
    [ord::dbu_to_microns $ux] [ord::dbu_to_microns $uy]] -layer M7 -adjustment $adjustment
}

set gcell [[ord::get_db_block] getGCellTileSize]
foreach inst [[ord::get_db_block] getInsts] {
  set box [$inst getBBox]
  switch [[$inst getMaster] getName] {
    vlsu_slice {
      close_m7 [$box xMin] [$box yMin] [$box xMax] [$box yMax] 1.0
    }
    vlsu_center {
      set trunk_x [[[ord::get_db_block] findInst htree_lower] getLocation]
      set column [expr {[lindex $trunk_x 0] / $gcell * $gcell}]
      close_m7 [$box xMin] [$box yMin] $column [$box yMax] 1.0
      close_m7 $column [$box yMin] [expr {$column + $gcell}] [$box yMax] 0.85
      close_m7 [expr {$column + $gcell}] [$box yMin] [$box xMax] [$box yMax] 1.0
    }
  }
}

# Hold repair at global route may use the kit's hold cells, see cts_post.tcl
unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
