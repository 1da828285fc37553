# ============================================================================
# macros.tcl : slice SRAM columns at the outer (west) edge
# ============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ly [ord::dbu_to_microns [$core yMin]]

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
    lappend srams [list [$inst getName] $inst]
  }
}
set srams [lsort -dictionary -index 0 $srams]

# Columns of two SRAMs from the core's southwest corner, each followed by a
# routing gap. The rows within MACRO_ROWS_HALO_X of a macro are cut, which
# keeps the gaps and the channel in front of the last column free of cells.
set sram_width  8.36
set sram_height 42.0
set column_gap  $::env(SRAM_COLUMN_GAP)
set per_column  2

# The macro's rd_out[0] pin lies 48 nm above its lower edge. Abutted, its
# access wire broke M4 spacing to the macro below (four markers left after
# 57 router iterations), so the two macros of a column stand 0.48 um apart.
set row_gap 0.48

# The macro's M4 pins share one phase on the 48 nm grid. Each macro is
# raised by less than one pitch so that they lie on the M4 tracks.
set m4 [[ord::get_db_tech] findLayer M4]
lassign [[$block findTrackGrid $m4] getGridPatternY 0] track_origin track_count track_step
set pin_centre {}
foreach mterm [[[lindex $srams 0 1] getMaster] getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[$shape getTechLayer] eq $m4 && $pin_centre eq {}} {
        set pin_centre [expr {([$shape yMin] + [$shape yMax]) / 2}]
      }
    }
  }
}
if {$pin_centre eq {}} {
  error "No M4 signal pin on the SRAM"
}

proc on_m4_track {y} {
  upvar pin_centre pin_centre track_origin track_origin track_step track_step
  set y_dbu [ord::microns_to_dbu $y]
  set shift [expr {($track_origin - $y_dbu - $pin_centre) % $track_step}]
  ord::dbu_to_microns [expr {$y_dbu + $shift}]
}

# The macros are mirrored (MY), so that the M4 pins on the cell's left edge
# face east into the bank logic.
set index 0
foreach entry $srams {
  lassign $entry name inst
  set column [expr {$index / $per_column}]
  set row    [expr {$index % $per_column}]
  set x [expr {$core_lx + $column * ($sram_width + $column_gap)}]
  set y [on_m4_track [expr {$core_ly + $row * ($sram_height + $row_gap)}]]
  place_macro -macro_name $name -location [list $x $y] -orientation MY
  $inst setPlacementStatus FIRM
  incr index
}
