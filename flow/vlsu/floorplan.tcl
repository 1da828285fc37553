# ============================================================================
# floorplan.tcl : partition placement by data flow
# ============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]

proc microns {dbu} {
  ord::dbu_to_microns $dbu
}

proc dbu {microns} {
  ord::microns_to_dbu $microns
}

# ----------------------------------------------------------------------------
# Partitions by master
# ----------------------------------------------------------------------------

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in {vlsu_slice vlsu_center}} {
    dict set partitions [$inst getName] $inst
  }
}
foreach name {u_slice0 u_slice1 u_slice2 u_slice3 u_center} {
  if {![dict exists $partitions $name]} {
    error "No partition instance $name"
  }
}

set slice_master  [[dict get $partitions u_slice0] getMaster]
set center_master [[dict get $partitions u_center] getMaster]
set slice_width   [$slice_master getWidth]
set slice_height  [$slice_master getHeight]
set center_width  [$center_master getWidth]
set center_height [$center_master getHeight]

# ----------------------------------------------------------------------------
# Track alignment
# ----------------------------------------------------------------------------

# Every routing layer of the kit takes right-way wires on its tracks only,
# so a partition pin must sit on a top-level track of its layer. The
# partitions' own rows and rails end at their halos, so their origins need
# the manufacturing grid and the pin tracks, not the top's row grid.
proc pin_lines {master layer flip} {
  set lines {}
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set size [expr {$horizontal ? [$master getHeight] : [$master getWidth]}]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] ne $layer} {
          continue
        }
        set centre [expr {$horizontal ? ([$shape yMin] + [$shape yMax]) / 2 : ([$shape xMin] + [$shape xMax]) / 2}]
        lappend lines [expr {$flip ? $size - $centre : $centre}]
      }
    }
  }
  lsort -unique -integer $lines
}

proc on_track {block layer line} {
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  expr {($line - $origin) % $step == 0}
}

proc off_track {block master layer flip origin} {
  set count 0
  foreach line [pin_lines $master $layer $flip] {
    if {![on_track $block $layer [expr {$origin + $line}]]} {
      incr count
    }
  }
  return $count
}

# First origin from TARGET (dbu) in DIRECTION, on the manufacturing grid,
# that puts the pins of LAYERS on track. All pins of a layer share the
# partition's own track phase, so the first pin line stands for the rest.
proc aligned {block master orientation axis target direction layer_names} {
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set flip [expr {$axis eq "x" ? $orientation in {MY R180} : $orientation in {MX R180}}]
  set lines {}
  foreach name $layer_names {
    set layer [[ord::get_db_tech] findLayer $name]
    lappend lines $layer [lindex [pin_lines $master $layer $flip] 0]
  }

  set start [expr {($target / $grid) * $grid}]
  for {set count 0} {$count < 1000} {incr count} {
    set origin [expr {$start + $direction * $count * $grid}]
    set aligned 1
    foreach {layer line} $lines {
      if {![on_track $block $layer [expr {$origin + $line}]]} {
        set aligned 0
      }
    }
    if {$aligned} {
      return $origin
    }
  }
  error "No aligned $axis origin for [$master getName] $orientation near [microns $target]"
}

# ----------------------------------------------------------------------------
# Positions
# ----------------------------------------------------------------------------

# West and east slices stand on the core's side edges and the south slices
# on the south margin. The M4 and M6 track offsets differ by 8 nm at every
# level (flow/common/tracks.tcl), so the mirrored copies too have both
# layers' pins on track.
set vertical_channel   [dbu $::env(VERTICAL_CHANNEL)]
set horizontal_channel [dbu $::env(HORIZONTAL_CHANNEL)]
set south_margin       [dbu $::env(SOUTH_MARGIN)]

set west_x  [aligned $block $slice_master R0 x [$core xMin] 1 {M5}]
set east_x  [aligned $block $slice_master MY x [expr {[$core xMax] - $slice_width}] -1 {M5}]
set south_y [aligned $block $slice_master MX y [expr {[$core yMin] + $south_margin}] 1 {M4 M6}]
set north_y [aligned $block $slice_master R0 y \
  [expr {$south_y + $slice_height + $horizontal_channel}] 1 {M4 M6}]

set west_inner [expr {$west_x + $slice_width}]
set center_x [aligned $block $center_master R0 x [expr {$west_inner + $vertical_channel}] -1 {M5}]
set middle_y [expr {($south_y + $slice_height + $north_y) / 2}]
set center_y [aligned $block $center_master R0 y [expr {$middle_y - $center_height / 2}] -1 {M4 M6}]

foreach {name x y orientation} [list \
  u_slice0 $west_x   $north_y  R0 \
  u_slice1 $east_x   $north_y  MY \
  u_slice2 $west_x   $south_y  MX \
  u_slice3 $east_x   $south_y  R180 \
  u_center $center_x $center_y R0] {
  place_macro -macro_name $name -location [list [microns $x] [microns $y]] \
    -orientation $orientation -exact
  [dict get $partitions $name] setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

set west_channel  [microns [expr {$center_x - $west_inner}]]
set east_channel  [microns [expr {$east_x - $center_x - $center_width}]]
set north_strip   [microns [expr {[$core yMax] - $north_y - $slice_height}]]
set centre_offset [microns [expr {$center_y + $center_height / 2 - $middle_y}]]
puts [format "Channels: west %.3f, east %.3f, horizontal %.3f um" $west_channel $east_channel \
  [microns [expr {$north_y - $south_y - $slice_height}]]]
puts [format "South margin %.3f um, north strip %.3f um, center %.3f um off the channel" \
  [microns [expr {$south_y - [$core yMin]}]] $north_strip $centre_offset]

foreach channel [list $west_channel $east_channel] {
  if {$channel > 12.0 || $channel < 8.0} {
    error "Vertical channel of $channel um, outside 8 to 12 um"
  }
}
if {$center_y > $south_y + $slice_height || $center_y + $center_height < $north_y} {
  error "The center does not span the horizontal channel"
}

foreach name [dict keys $partitions] {
  set inst [dict get $partitions $name]
  set master [$inst getMaster]
  set box [$inst getBBox]
  set orientation [$inst getOrient]
  set flip_x [expr {$orientation in {MY R180}}]
  set flip_y [expr {$orientation in {MX R180}}]
  set report [format "%-9s %-5s at (%8.3f, %8.3f)" $name $orientation \
    [microns [$box xMin]] [microns [$box yMin]]]
  foreach layer_name {M4 M5 M6} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set lines [llength [pin_lines $master $layer 0]]
    if {$lines > 0} {
      set off [off_track $block $master $layer [expr {$horizontal ? $flip_y : $flip_x}] \
        [expr {$horizontal ? [$box yMin] : [$box xMin]}]]
      append report [format "  %s %d/%d off track" $layer_name $off $lines]
    }
  }
  puts $report
}
