# ============================================================================
# check_floorplan.tcl : partition floorplan, pin and scan rules
# ============================================================================

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# CHECK_DESIGN is the placed .odb, or a .def read with the LEFs in
# CHECK_LEFS. The optional CHECK_FLOORPLAN .odb is judged for the outline.
# CHECK_CONFIG lists the flow's config.mk files, later ones overriding, and
# CHECK_SCOPE=global marks a design that is only globally placed.
set level $::env(CHECK_LEVEL)
set legalized [expr {!([info exists ::env(CHECK_SCOPE)] && $::env(CHECK_SCOPE) eq "global")}]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc pass {message} {
  puts "PASS $message"
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

array set target_utilization {vlsu_slice 53.0 vlsu_center 50.0}
array set top_layer          {vlsu_slice M6 vlsu_center M6 vlsu M7}
array set sram_count         {vlsu_slice 8 vlsu_center 0 vlsu 0}
set utilization_tolerance 2.0
set placed_utilization_limit 70.0
set chain_limit 300

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------

array set setting {}
foreach file [split [string trim [expr {[info exists ::env(CHECK_CONFIG)] ? $::env(CHECK_CONFIG) : ""}]]] {
  if {$file eq ""} {
    continue
  }
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
      set setting($name) $value
    }
  }
  close $handle
}

# One level of make references, as in MACRO_ROWS_HALO_X = $(PARTITION_HALO_X)
foreach name [array names setting] {
  if {[regexp {^\$\(([A-Z_0-9]+)\)$} $setting($name) -> reference] && [info exists setting($reference)]} {
    set setting($name) $setting($reference)
  }
}

foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {![info exists setting($name)]} {
    fail "$name is not set in the flow configuration"
  }
}
if {[info exists setting(MAX_ROUTING_LAYER)]} {
  if {$setting(MAX_ROUTING_LAYER) ne $top_layer($level)} {
    fail "MAX_ROUTING_LAYER is $setting(MAX_ROUTING_LAYER), $level routes up to $top_layer($level)"
  } else {
    pass "routing layers $setting(MIN_ROUTING_LAYER) to $setting(MAX_ROUTING_LAYER)"
  }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

proc read_design {file} {
  if {[file extension $file] eq ".def"} {
    foreach lef $::env(CHECK_LEFS) {
      read_lef $lef
    }
    read_def $file
  } else {
    read_db $file
  }
}

proc layer_number {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

# At the top, the partitions are taken out of the core and not counted
proc utilization {block} {
  set core [$block getCoreArea]
  set area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {$::level eq "vlsu" && [$master isBlock]} {
      set area [expr {$area - $size}]
    } else {
      set used [expr {$used + $size}]
    }
  }
  return [expr {100.0 * $used / $area}]
}

read_design $::env(CHECK_DESIGN)
set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# The outline is judged on the floorplan database, with the swapped scan
# flops and taps but before placement adds buffers.
if {[info exists ::env(CHECK_FLOORPLAN)] && [info exists target_utilization($level)]} {
  set floorplan [odb::dbDatabase_create]
  odb::read_db $floorplan $::env(CHECK_FLOORPLAN)
  set value [utilization [[$floorplan getChip] getBlock]]
  set target $target_utilization($level)
  if {abs($value - $target) > $utilization_tolerance} {
    fail [format "outline utilization %.1f%%, target %.0f%%" $value $target]
  } else {
    pass [format "outline utilization %.1f%%, target %.0f%%" $value $target]
  }
  odb::dbDatabase_destroy $floorplan
}

set value [utilization $block]
if {$value > $placed_utilization_limit} {
  fail [format "placed utilization %.1f%%, limit %.0f%%" $value $placed_utilization_limit]
} else {
  pass [format "placed utilization %.1f%%" $value]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Edge of a pin and its position along that edge, as a fraction from the
# south or west end
proc pin_place {box} {
  global die
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set along_x [expr {double($x - [$die xMin]) / [$die dx]}]
  set along_y [expr {double($y - [$die yMin]) / [$die dy]}]
  if {[$box xMin] <= [$die xMin]} { return [list west $along_y] }
  if {[$box xMax] >= [$die xMax]} { return [list east $along_y] }
  if {[$box yMin] <= [$die yMin]} { return [list south $along_x] }
  if {[$box yMax] >= [$die yMax]} { return [list north $along_x] }
  return [list inside 0.5]
}

# Side and half (low, high or any) that a port must take
proc pin_rule {level name} {
  regexp {^([a-z_]+)(?:\[(\d+)\])?$} $name -> base bit
  switch $level {
    vlsu_slice {
      switch -glob $base {
        clk                  { return {south high} }
        route_* - fwd_* - ret_* { return {east low} }
        default              { return {east high} }
      }
    }
    vlsu_center {
      switch -glob $base {
        route_launch - route_lane_set - route_bank_set { set slice [expr {$bit / 4}] }
        route_last - route_load                         { set slice $bit }
        *_valid - *_write                               { set slice [expr {$bit / 4}] }
        *_word                                          { set slice [expr {$bit / 36}] }
        *_data                                          { set slice [expr {$bit / 128}] }
        default                                         { return {north any} }
      }
      return [lindex {{west high} {east high} {west low} {east low}} $slice]
    }
    default {
      if {$base eq "clk"} {
        return {west low}
      }
      return {north any}
    }
  }
}

set top_number [layer_number $top_layer($level)]
array set density {}
set misplaced 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply} {
        if {$layer ne $top_layer($level) && $level ne "vlsu"} {
          fail "supply pin $name on $layer, not $top_layer($level)"
        }
        continue
      }
      if {[layer_number $layer] > $top_number} {
        fail "pin $name on $layer, above $top_layer($level)"
      }
      lassign [pin_place $box] side along
      lassign [pin_rule $level $name] want_side want_half
      set half [expr {$along < 0.5 ? "low" : "high"}]
      if {$side ne $want_side || ($want_half ne "any" && $half ne $want_half)} {
        if {$misplaced < 20} {
          fail "pin $name on the $half half of the $side edge, wanted $want_side $want_half"
        }
        incr misplaced
      }
      lappend density($side,$layer) [microns [expr {$side in {west east} ? [$box yMin] : [$box xMin]}]]
    }
  }
}
if {$misplaced == 0} {
  pass "every signal pin on its side"
} elseif {$misplaced > 20} {
  fail "$misplaced misplaced pins in all"
}

# Pin density by edge and layer, for each group of pins with no gap above
# 2 um, against the layer's tracks over the group's span
puts "Pin density"
puts [format "  %-6s %-5s %9s %6s %9s %7s %8s" edge layer from_um pins span_um tracks used_pct]
foreach key [lsort [array names density]] {
  lassign [split $key ,] side layer
  set pitch [microns [[[ord::get_db_tech] findLayer $layer] getPitch]]
  set positions [lsort -real $density($key)]
  set groups {}
  set group [list [lindex $positions 0]]
  foreach position [lrange $positions 1 end] {
    if {$position - [lindex $group end] > 2.0} {
      lappend groups $group
      set group {}
    }
    lappend group $position
  }
  lappend groups $group
  foreach group $groups {
    set span [expr {[lindex $group end] - [lindex $group 0] + $pitch}]
    set tracks [expr {max(1, int($span / $pitch))}]
    puts [format "  %-6s %-5s %9.1f %6d %9.1f %7d %8.1f" $side $layer [lindex $group 0] \
      [llength $group] $span $tracks [expr {100.0 * [llength $group] / $tracks}]]
  }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set macros {}
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in {vlsu_slice vlsu_center}} {
    lappend partitions $inst
  } elseif {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != $sram_count($level)} {
  fail "[llength $macros] macros, $level holds $sram_count($level)"
}

# Partitions at the top, in the orientations of the floorplan
array set partition_orient {u_slice0 R0 u_slice1 MY u_slice2 MX u_slice3 R180 u_center R0}
if {$level eq "vlsu"} {
  set wrong 0
  foreach name [array names partition_orient] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fail "no partition $name"
      incr wrong
    } elseif {[$inst getOrient] ne $partition_orient($name)} {
      fail "$name in [$inst getOrient], the floorplan has $partition_orient($name)"
      incr wrong
    } elseif {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fail "$name is [$inst getPlacementStatus], not fixed"
      incr wrong
    }
  }
  if {$wrong == 0} {
    pass "[llength $partitions] partitions fixed in their orientations"
  }
  set macros $partitions
}

set outer_column 0
foreach macro [expr {$level eq "vlsu" ? {} : $macros}] {
  set name [$macro getName]
  set box  [$macro getBBox]
  if {[$macro getOrient] ne "MY"} {
    fail "$name in [$macro getOrient], its pins must face east (MY)"
  }
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is [$macro getPlacementStatus], not fixed"
  }
  lassign [$macro getLocation] x y
  set grid [[ord::get_db_tech] getManufacturingGrid]
  if {$x % $grid || $y % $grid} {
    fail "$name is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  if {[$box xMax] > [$core xMin] + [$core dx] / 2} {
    fail "$name is not in the west half of the core"
  }
  if {abs([$box xMin] - [$core xMin]) <= [ord::microns_to_dbu 0.1]} {
    incr outer_column
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $macro && [$box xMax] > [$other_box xMin] && [$box xMin] < [$other_box xMax] \
        && [$box yMax] > [$other_box yMin] && [$box yMin] < [$other_box yMax]} {
      fail "$name overlaps [$other getName]"
    }
  }
}
if {[llength $macros] > 0 && $level ne "vlsu"} {
  if {$outer_column == 0} {
    fail "no SRAM column is flush with the core's west edge"
  } else {
    pass "[llength $macros] SRAMs, $outer_column flush with the west core edge"
  }
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# No standard cell may lie within the row halo of a macro, which keeps the
# gaps between columns and the channel in front of the SRAM pins free.
# Global placement ignores rows, so only a legalized design is judged.
if {[llength $macros] > 0 && $legalized} {
  set halo_x [ord::microns_to_dbu [expr {[info exists setting(MACRO_ROWS_HALO_X)] ? $setting(MACRO_ROWS_HALO_X) : 2.0}]]
  set halo_y [ord::microns_to_dbu [expr {[info exists setting(MACRO_ROWS_HALO_Y)] ? $setting(MACRO_ROWS_HALO_Y) : 2.0}]]
  set margin [ord::microns_to_dbu 0.01]
  set keep_outs {}
  foreach macro $macros {
    set box [$macro getBBox]
    lappend keep_outs [list [expr {[$box xMin] - $halo_x + $margin}] [expr {[$box yMin] - $halo_y + $margin}] \
      [expr {[$box xMax] + $halo_x - $margin}] [expr {[$box yMax] + $halo_y - $margin}]]
  }
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    foreach area $keep_outs {
      lassign $area lx ly ux uy
      if {[$box xMax] > $lx && [$box xMin] < $ux && [$box yMax] > $ly && [$box yMin] < $uy} {
        if {$intruders < 10} {
          fail "[$inst getName] lies in the keep-out of a macro"
        }
        incr intruders
        break
      }
    }
  }
  if {$intruders == 0} {
    pass "macro keep-outs free of cells"
  }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

# Global placement leaves cells off the rows, so only the grid itself and
# the supply nets of the pins are judged before legalization.
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      if {$floating < 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
      incr floating
    }
  }
}
foreach net {VDD VSS} {
  if {[$block findNet $net] eq "NULL"} {
    fail "no $net net"
  } elseif {[catch {check_power_grid -net $net {*}[expr {$legalized ? "" : "-floorplanning"}]} message]} {
    fail "$net grid: $message"
  } else {
    pass "$net grid connected"
  }
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} {
    fail "[$inst getName] ($master) is not a scan flip-flop"
  }
  if {[string match SDF* $master]} {
    lappend flops $inst
  }
}

# Follow a chain net through buffers to the next SI pin or to the port
proc chain_next {net port_name} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port_name} {
      return PORT
    }
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
    if {[[[$iterm getInst] getMaster] isBlock] && [string match scan_in* [[$iterm getMTerm] getName]]} {
      return $iterm
    }
  }
  foreach iterm [$net getITerms] {
    set cell [$iterm getInst]
    if {[string match BUF* [[$cell getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
      set next [chain_next [[$cell findITerm Y] getNet] $port_name]
      if {$next ne "NULL"} {
        return $next
      }
    }
  }
  return NULL
}

set chained 0
set chain 0
set broken 0
while {[set port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
  set length 0
  set net [$port getNet]
  set next NULL
  while {$net ne "NULL" && $length <= [llength $flops]} {
    set next [chain_next $net "scan_out\[$chain\]"]
    if {$next eq "PORT" || $next eq "NULL"} {
      break
    }

    # At the top, a chain passes through a partition, whose own check
    # counts its flops.
    if {[string match *dbITerm* $next]} {
      set bit [string map {scan_in scan_out} [[$next getMTerm] getName]]
      set net [[[$next getInst] findITerm $bit] getNet]
      continue
    }
    incr length
    set net [[$next findITerm QN] getNet]
  }
  if {$next ne "PORT"} {
    fail "scan chain $chain does not reach scan_out\[$chain\] ($length flops traced)"
    incr broken
  } elseif {$length > $chain_limit} {
    fail "scan chain $chain holds $length flops, limit $chain_limit"
    incr broken
  }
  incr chained $length
  incr chain
}
if {$chained != [llength $flops]} {
  fail "$chained of [llength $flops] scan flops are on a chain"
} elseif {$broken == 0} {
  pass "$chain scan chains hold all [llength $flops] flops"
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# At the top, every register that a req_ input feeds, or that drives rsp_
# or req_ready, must lie within port_distance (um, Manhattan) of the
# nearest pin that it meets. A lane's pins span 11 um and the north strip
# is 14 um deep, so a register under its lane is within about 25 um.
if {$level eq "vlsu"} {
  source [file join [file dirname [info script]] .. flow vlsu port_cone.tcl]
  set port_distance 30.0
  set nearest [dict create]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match req_* $name] && [$bterm getIoType] eq "INPUT"} {
      set forward 1
    } elseif {[string match rsp_* $name] || $name eq "req_ready"} {
      set forward 0
    } else {
      continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach inst [port_cone [$bterm getNet] $forward] {
      set cell [$inst getBBox]
      set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
      set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
      set distance [microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
      if {![dict exists $nearest $inst] || $distance < [lindex [dict get $nearest $inst] 0]} {
        dict set nearest $inst [list $distance $name]
      }
    }
  }
  set far 0
  set worst 0.0
  dict for {inst entry} $nearest {
    lassign $entry distance name
    set worst [expr {max($worst, $distance)}]
    if {$distance > $port_distance} {
      if {$far < 10} {
        fail [format "port register %s is %.1f um from its pin %s, limit %.0f um" \
          [$inst getName] $distance $name $port_distance]
      }
      incr far
    }
  }
  if {[dict size $nearest] == 0} {
    fail "no port register found"
  } elseif {$far > 0} {
    fail "$far of [dict size $nearest] port registers lie beyond $port_distance um of their pins"
  } else {
    pass [format "%d port registers within %.1f um of their pins, limit %.0f um" \
      [dict size $nearest] $worst $port_distance]
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures > 0} {
  puts "check_floorplan: $level FAILED ($failures)"
  exit 1
}
puts "check_floorplan: $level passed"
exit 0
