# ============================================================================
# port_registers.tcl : port registers bound beside their north pins
# ============================================================================

# A register that a req_ input feeds, or that drives rsp_ or req_ready,
# belongs beside its pin. Left free, the placer pulled the south slices'
# channel registers into the south region, and their request inputs ran
# 250 um round the center on one buffer (run T14, 255 slew pins).
set block  [ord::get_db_block]

source $::env(FLOW_DIR)/vlsu/port_cone.tcl

# ----------------------------------------------------------------------------
# Pin groups
# ----------------------------------------------------------------------------

# The north pins stand in lane groups (index, data, mask, response and
# fault of one lane) with the shared fields between lanes 7 and 8, see
# pins.tcl, whose span the shared group takes. Each register goes to the
# group of the pins that it meets.
proc pin_group {name} {
  if {![regexp {^(req_index|req_wdata|req_mask|rsp_data|rsp_fault)\[([0-9]+)\]$} $name - bus bit]} {
    return shared
  }
  set width [dict get {req_index 16 req_wdata 32 req_mask 1 rsp_data 32 rsp_fault 1} $bus]
  return lane[expr {$bit / $width}]
}

set group_span [dict create]
set register_groups [dict create]
set register_x [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box yMax] < [[$block getDieArea] yMax]} {
    continue
  }
  set group [pin_group $name]
  if {[dict exists $group_span $group]} {
    lassign [dict get $group_span $group] low high
    dict set group_span $group [list [expr {min($low, [$box xMin])}] [expr {max($high, [$box xMax])}]]
  } else {
    dict set group_span $group [list [$box xMin] [$box xMax]]
  }
  if {[string match req_* $name] && [$bterm getIoType] eq "INPUT"} {
    set forward 1
  } elseif {[string match rsp_* $name] || $name eq "req_ready"} {
    set forward 0
  } else {
    continue
  }
  # Registers are kept by name. A handle's text holds the object's address,
  # so handles sort in heap order, which moved with the size of the
  # environment and the checkout's path and gave another top each time.
  set names {}
  foreach inst [port_cone [$bterm getNet] $forward] {
    lappend names [$inst getName]
  }
  foreach name [lsort -unique $names] {
    dict lappend register_groups $name $group
    dict lappend register_x $name [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
if {[dict size $register_groups] == 0} {
  error "No port register found"
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Each register is set in the first column at or east of its pins' mean
# that has room, on every other row of the strip, nearest the pins first,
# and held fixed while the rest is placed around them. The placer's own regions were tried and
# diverged (GPL-0304), because it counts the partitions into every
# region's fixed area. scan_stitch.tcl releases them after global
# placement, and legalization only moves them onto free sites.
set core    [$block getCoreArea]
set north_y 0
foreach name {u_slice0 u_slice1} {
  set north_y [expr {max($north_y, [[[$block findInst $name] getBBox] yMax])}]
}
set strip_ly  [expr {$north_y + [ord::microns_to_dbu $::env(PARTITION_HALO_Y)]}]
set strip_uy  [$core yMax]
set row       [ord::microns_to_dbu 0.27]
set site      [ord::microns_to_dbu 0.054]
set gap       [ord::microns_to_dbu 0.216]
set row_count [expr {($strip_uy - $strip_ly) / (2 * $row)}]

set members [dict create]
dict for {name groups} $register_groups {
  set groups [lsort -unique $groups]
  dict lappend members [expr {[llength $groups] == 1 ? [lindex $groups 0] : "shared"}] $name
}

dict for {group instances} $members {
  lassign [dict get $group_span $group] low high
  set order {}
  foreach name $instances {
    set pins [dict get $register_x $name]
    lappend order [list [expr {[tcl::mathop::+ {*}$pins] / [llength $pins]}] $name]
  }
  set cluster [odb::dbGroup_create $block port_$group]
  set width 0
  foreach name [lsort $instances] {
    set inst [$block findInst $name]
    $cluster addInst $inst
    set width [expr {max($width, [[$inst getMaster] getWidth])}]
  }
  set pitch   [expr {($width + $gap + $site - 1) / $site * $site}]
  set columns [dict create]
  set column  0
  # Registers at one pin mean take their places in name order
  foreach entry [lsort -integer -index 0 [lsort -index 1 $order]] {
    lassign $entry pin_x name
    set column [expr {max($column, ($pin_x - $low) / $pitch)}]
    while {[dict exists $columns $column] && [llength [dict get $columns $column]] >= $row_count} {
      incr column
    }
    dict lappend columns $column $name
  }
  dict for {column instances} $columns {
    set level 0
    foreach name $instances {
      set inst [$block findInst $name]
      set x [expr {[$core xMin] + ($low - [$core xMin] + $column * $pitch) / $site * $site}]
      set y [expr {[$core yMin] + ($strip_uy - [$core yMin]) / $row * $row - (2 * $level + 1) * $row}]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      incr level
    }
  }
}
puts "Port registers: [dict size $register_groups] in [dict size $members] groups, fixed under their pins"
