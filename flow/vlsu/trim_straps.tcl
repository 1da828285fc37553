# ============================================================================
# trim_straps.tcl : top M6 straps clear of partition edges
# ============================================================================

# pdngen ends the top's M6 straps at the partition obstructions, in
# the east channel 0.14 um from the slices' inner edge, where the wires into
# the slices' M6 pins meet them (129 router markers in run T10). Each M6
# strap end within the clearance of a partition is cut back, with its M5 vias. Shapes on
# the die's edge, which carry the grid's pins, are left alone.
set block     [ord::get_db_block]
set clearance [ord::microns_to_dbu 1.0]
set die       [$block getDieArea]

set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
      [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
  }
}

proc overlaps {box keepout} {
  lassign $keepout lx ly ux uy
  expr {[$box xMax] > $lx && [$box xMin] < $ux && [$box yMax] > $ly && [$box yMin] < $uy}
}

set cut 0
set removed 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box xMin] <= [$die xMin] || [$box xMax] >= [$die xMax] ||
          [$box yMin] <= [$die yMin] || [$box yMax] >= [$die yMax]} {
        continue
      }
      set near {}
      foreach keepout $keepouts {
        if {[overlaps $box $keepout]} {
          lappend near $keepout
        }
      }
      if {[llength $near] == 0} {
        continue
      }
      if {[$box isVia]} {
        if {[$box xMin] < [$die xMin] + $clearance || [$box xMax] > [$die xMax] - $clearance} {
          continue
        }
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {[[$via getBottomLayer] getName] eq "M5"} {
          odb::dbSBox_destroy $box
          incr removed
        }
        continue
      }
      set layer [$box getTechLayer]
      if {[$layer getName] ne "M6"} {
        continue
      }

      # Each end that enters a keep-out is cut back to it, and a strap that
      # lies along a partition goes entirely
      set x1 [$box xMin]
      set y1 [$box yMin]
      set x2 [$box xMax]
      set y2 [$box yMax]
      set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
      foreach keepout $near {
        lassign $keepout lx ly ux uy
        if {$horizontal} {
          if {$x1 < $lx} { set x2 [expr {min($x2, $lx)}] } else { set x1 [expr {max($x1, $ux)}] }
        } else {
          if {$y1 < $ly} { set y2 [expr {min($y2, $ly)}] } else { set y1 [expr {max($y1, $uy)}] }
        }
      }
      set shape [$box getWireShapeType]
      odb::dbSBox_destroy $box
      if {$x2 > $x1 && $y2 > $y1} {
        odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 $shape
        incr cut
      } else {
        incr removed
      }
    }
  }
}
puts "Strap trim: $cut straps cut back, $removed straps and vias removed"
