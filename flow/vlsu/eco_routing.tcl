# ============================================================================
# eco_routing.tcl : global routing layers and side blockages for ECOs
# ============================================================================

proc eco_region {x0 y0 x1 y1} {
  lmap value [list $x0 $y0 $x1 $y1] {ord::dbu_to_microns $value}
}

# The nets over the slew limit run between the north strip and the south
# margin, and the global router took them round the center through the
# vertical channels on M2 to M5, where the detailed router zigzagged them
# (net7689 joins two buffers 128 um apart with 248 um of wire in T18).
# They are routed again with M7 open over the center, as in the trunk's
# column, and with M8 in the range at no capacity, without which the
# global router blocks M7 over a hard block. M7 stays closed over the
# slices (see global_route_pre.tcl).
proc eco_routing_layers {} {
  set block [ord::get_db_block]
  set gcell [$block getGCellTileSize]

  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-M8 -clock $::env(MIN_CLK_ROUTING_LAYER)-M8
  set_global_routing_layer_adjustment M8 1.0

  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "vlsu_slice"} {
      set box [$inst getBBox]
      set_global_routing_region_adjustment [eco_region [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
        -layer M7 -adjustment 1.0
    }
  }

  # The router markers of T18 lie where channel nets ran M2, M4 or M6
  # through the gcell that straddles a partition's side, beside its pins.
  # Those layers are closed in the gcell columns on each partition side
  # that faces a channel.
  set die [$block getDieArea]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach side [list [$box xMin] [$box xMax]] {
      set x [expr {$side / $gcell * $gcell}]
      if {$x <= [$die xMin] || $x + $gcell >= [$die xMax]} {
        continue
      }
      foreach layer {M2 M4 M6} {
        set_global_routing_region_adjustment [eco_region $x [$box yMin] [expr {$x + $gcell}] [$box yMax]] \
          -layer $layer -adjustment 1.0
      }
    }
  }
}

# The markers themselves came from vias on the vertical layers' first
# tracks beside a partition's side, whose M2, M4 or M6 enclosure reaches
# the partition's obstruction (an M3 wire 18 nm from the center in a trial
# of this ECO, an M7 wire across its side in T18, and M7 wires up to 0.22
# um inside it, dropping to M6, in another trial). M3 and M5 are therefore
# blocked within 0.1 um of each side that faces a channel, and M7 from 0.1
# um outside it to 1 um inside. The detailed router moves the wires that
# lie there. The blockages are removed after detailed routing.
proc eco_side_boxes {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]

  set outside [ord::microns_to_dbu 0.1]
  set inside [ord::microns_to_dbu 1.0]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach side [list [$box xMin] [$box xMax]] direction {1 -1} {
      if {$side - $outside <= [$die xMin] || $side + $outside >= [$die xMax]} {
        continue
      }
      foreach layer {M3 M5 M7} {
        set depth [expr {$layer eq "M7" ? $inside : $outside}]
        set x0 [expr {$side - $direction * $outside}]
        set x1 [expr {$side + $direction * $depth}]
        lappend boxes [list $layer [expr {min($x0, $x1)}] [$box yMin] [expr {max($x0, $x1)}] [$box yMax]]
      }
    }
  }
  return $boxes
}

proc eco_side_blockages {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set blockages {}
  foreach box [eco_side_boxes] {
    lassign $box layer x0 y0 x1 y1
    lappend blockages [odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1]
  }
  return $blockages
}

# The same blockages found again in a database written before detailed
# routing, for a router started again from it
proc eco_saved_side_blockages {} {
  set wanted [eco_side_boxes]
  set blockages {}
  foreach obstruction [[ord::get_db_block] getObstructions] {
    set box [$obstruction getBBox]
    set key [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$key in $wanted} {
      lappend blockages $obstruction
    }
  }
  if {[llength $blockages] != [llength $wanted]} {
    error "ECO: [llength $blockages] of [llength $wanted] side blockages found"
  }
  return $blockages
}
