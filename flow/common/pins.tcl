# ============================================================================
# pins.tcl : pin placement along partition edges
# ============================================================================

# Pins sit on every second track, with M4 and M6 on vertical edges and M5 on
# horizontal ones, so no signal pin lies above M6. The M4 offset must match
# tracks.tcl, and the names are global because ORFS sources this file inside
# a proc.
array set ::pin_layers {
  west  {{M4 0.096 0.024 0.024} {M6 0.128 0.016 0.032}}
  east  {{M4 0.096 0.024 0.024} {M6 0.128 0.016 0.032}}
  north {{M5 0.096 0.012 0.024}}
  south {{M5 0.096 0.012 0.024}}
}
set ::pin_depth 0.192

# Bus port bits, lowest first
proc bus_bits {name first count} {
  set bits {}
  for {set bit $first} {$bit < $first + $count} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Places NAMES in order along SIDE from START (um) in DIRECTION (+1 up or
# right, -1 down or left) and returns the far end. The slots of all layers
# of the side are merged by distance from START.
proc place_pin_group {side start direction names} {
  global pin_layers pin_depth

  set die [[ord::get_db_block] getDieArea]
  set die_lx [ord::dbu_to_microns [$die xMin]]
  set die_ly [ord::dbu_to_microns [$die yMin]]
  set die_ux [ord::dbu_to_microns [$die xMax]]
  set die_uy [ord::dbu_to_microns [$die yMax]]
  set needed [llength $names]

  set slots {}
  foreach layer $pin_layers($side) {
    lassign $layer name pitch offset width
    set track [expr {$direction > 0 ? ceil(($start - $offset) / $pitch) : floor(($start - $offset) / $pitch)}]
    for {set count 0} {$count < $needed} {incr count} {
      set position [expr {$offset + ($track + $direction * $count) * $pitch}]
      lappend slots [list [expr {abs($position - $start)}] $position $name $width]
    }
  }
  set slots [lrange [lsort -real -index 0 $slots] 0 [expr {$needed - 1}]]

  foreach pin $names slot $slots {
    lassign $slot distance position layer width
    switch $side {
      west  { set location [list $die_lx $position]; set size [list $pin_depth $width] }
      east  { set location [list $die_ux $position]; set size [list $pin_depth $width] }
      south { set location [list $position $die_ly]; set size [list $width $pin_depth] }
      north { set location [list $position $die_uy]; set size [list $width $pin_depth] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
  }
  return [lindex $slots end 1]
}
