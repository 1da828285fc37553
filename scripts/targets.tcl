# ============================================================================
# targets.tcl : utilization, channel, cell mix and scan targets
# ============================================================================

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set level     [setting TARGETS_LEVEL vlsu]
set results   build/flow/$level/results/asap7/$level/base
set design    [setting TARGETS_DESIGN $results/6_final.odb]
set floorplan [setting TARGETS_FLOORPLAN $results/2_floorplan.odb]
set limits    [setting TARGETS_LIMITS signoff/targets.toml]

array set level_checks {
  vlsu_slice  {utilization cells scan}
  vlsu_center {utilization cells scan}
  vlsu        {channels cells scan}
}
set checks [setting TARGETS_CHECKS $level_checks($level)]

# ----------------------------------------------------------------------------
# Report lines
# ----------------------------------------------------------------------------

set failures 0

proc verdict {passed name figure limit} {
  global failures level
  if {!$passed} {
    incr failures
  }
  puts [format "%-4s %-40s %14s %14s" [expr {$passed ? "PASS" : "FAIL"}] $level.$name $figure $limit]
}

proc figure_only {name figure} {
  global level
  puts [format "%-4s %-40s %14s %14s" INFO $level.$name $figure -]
}

proc unable {name reason} {
  global failures level
  incr failures
  puts [format "%-4s %-40s %s" FAIL $level.$name $reason]
}

proc finish {} {
  global failures level
  puts "targets: $level [expr {$failures ? "FAILED ($failures)" : "passed"}]"
  exit [expr {$failures ? 1 : 0}]
}

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

array set limit {}
if {[catch {open $limits} handle]} {
  unable limits "cannot read $limits"
  finish
}
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*([a-z_]+)\s*=\s*([-+0-9.eE]+)\s*(#.*)?$} $line -> key value]} {
    set limit($key) $value
  }
}
close $handle

proc limit_of {key} {
  global limit limits
  if {![info exists limit($key)]} {
    unable limits "$key missing from $limits"
    finish
  }
  return $limit($key)
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# The outline is judged as in the floorplan check, on the floorplan
# database, against the partition's target.
if {"utilization" in $checks} {
  array set target_key {vlsu_slice slice_utilization_pct vlsu_center center_utilization_pct}
  set target    [limit_of $target_key($level)]
  set tolerance [limit_of utilization_tolerance_pct]
  if {![file exists $floorplan]} {
    unable outline_utilization_pct "no floorplan database $floorplan"
  } else {
    set outline [odb::dbDatabase_create]
    odb::read_db $outline $floorplan
    set outline_block [[$outline getChip] getBlock]
    set used 0.0
    foreach inst [$outline_block getInsts] {
      set master [$inst getMaster]
      set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    }
    set core [$outline_block getCoreArea]
    set value [expr {100.0 * $used / (double([$core dx]) * [$core dy])}]
    verdict [expr {abs($value - $target) <= $tolerance}] outline_utilization_pct \
      [format %.1f $value] [format "%.1f+-%.1f" $target $tolerance]
    odb::dbDatabase_destroy $outline
  }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# A .def is read with the LEFs in TARGETS_LEFS, for the small test cases.
if {![file exists $design]} {
  unable design "no database $design"
  finish
}
if {[file extension $design] eq ".def"} {
  foreach lef [setting TARGETS_LEFS ""] {
    read_lef $lef
  }
  read_def $design
} else {
  read_db $design
}
set block [ord::get_db_block]
puts "targets: $level on $design"

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc area {inst} {
  set master [$inst getMaster]
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

proc core_area {block} {
  set core [$block getCoreArea]
  return [expr {[microns [$core dx]] * [microns [$core dy]]}]
}

proc is_filler {inst} {
  return [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]
}

proc is_standard_cell {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![is_filler $inst] && ![string match {TAPCELL*} [$master getName]]}]
}

# ----------------------------------------------------------------------------
# Final utilization
# ----------------------------------------------------------------------------

# Routed database, without fill and decaps
set used 0.0
foreach inst [$block getInsts] {
  if {![is_filler $inst]} {
    set used [expr {$used + [area $inst]}]
  }
}
if {[core_area $block] > 0} {
  figure_only final_utilization_pct [format %.1f [expr {100.0 * $used / [core_area $block]}]]
} else {
  unable final_utilization_pct "no core rows in $design"
}

# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------

if {"channels" in $checks} {
  set width [limit_of channel_width_um]
  set missing 0
  foreach name {u_slice0 u_slice1 u_slice2 u_slice3 u_center} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      unable channels "no instance $name"
      incr missing
      continue
    }
    set box($name) [$inst getBBox]
  }
  if {$missing == 0} {
    set west [microns [expr {[$box(u_center) xMin] - max([$box(u_slice0) xMax], [$box(u_slice2) xMax])}]]
    set east [microns [expr {min([$box(u_slice1) xMin], [$box(u_slice3) xMin]) - [$box(u_center) xMax]}]]
    set north_south [microns [expr {min([$box(u_slice0) yMin], [$box(u_slice1) yMin]) \
      - max([$box(u_slice2) yMax], [$box(u_slice3) yMax])}]]
    verdict [expr {$west <= $width}] west_channel_um [format %.2f $west] [format %.1f $width]
    verdict [expr {$east <= $width}] east_channel_um [format %.2f $east] [format %.1f $width]
    figure_only horizontal_channel_um [format %.2f $north_south]
  }
}

# ----------------------------------------------------------------------------
# Hold buffers and threshold mix
# ----------------------------------------------------------------------------

# Hold repair names its buffers hold<n>. Both shares count standard cells
# only, so fill, decaps, taps and macros stay out.
if {"cells" in $checks} {
  set cell_area 0.0
  set hold_area 0.0
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    if {![is_standard_cell $inst]} {
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + [area $inst]}]
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      set hold_area [expr {$hold_area + [area $inst]}]
    }
    if {[string match {*_ASAP7_75t_SL} [[$inst getMaster] getName]]} {
      incr slvt
    }
  }
  if {$cells == 0} {
    unable cells "no standard cells in $design"
  } else {
    set hold_limit [limit_of hold_buffer_area_pct]
    set hold_share [expr {100.0 * $hold_area / $cell_area}]
    verdict [expr {$hold_share < $hold_limit}] hold_buffer_area_pct \
      [format %.2f $hold_share] "<[format %.1f $hold_limit]"
    set slvt_limit [limit_of slvt_cell_pct]
    set slvt_share [expr {100.0 * $slvt / $cells}]
    verdict [expr {$slvt_share <= $slvt_limit}] slvt_cell_pct \
      [format %.2f $slvt_share] [format %.1f $slvt_limit]
  }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Next stop of a chain net: the scan_out port, the SI pin of a scan flop,
# or a partition's scan_in pin. Buffers and inverters are followed.
proc chain_next {net port_name seen} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port_name} {
      return [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin  [[$iterm getMTerm] getName]
    if {$pin eq "SI" && [string match {SDF*} [[$inst getMaster] getName]]} {
      return [list flop $inst]
    }
    if {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
      return [list partition $inst $bit]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [$inst getName] in $seen} {
      continue
    }
    if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        set next [chain_next $output $port_name [concat $seen [list [$inst getName]]]]
        if {[lindex $next 0] ne "none"} {
          return $next
        }
      }
    }
  }
  return none
}

# A chain that ends on the first stage of a synchronizer would shift out a
# metastable bit, so that ending fails as well.
set sync_first_stage {*u_sync[./]stage1*}

if {"scan" in $checks} {
  set chain_limit [limit_of scan_chain_flops]
  set longest 0
  set longest_chain -
  set chains 0
  set chained 0
  set sync_ends 0
  while {[set port [$block findBTerm "scan_in\[$chains\]"]] ne "NULL"} {
    set chain $chains
    incr chains
    set length 0
    set last ""
    set net [$port getNet]
    set stop none
    set steps 0
    while {$net ne "NULL" && $steps < 100000} {
      incr steps
      set stop [chain_next $net "scan_out\[$chain\]" {}]
      switch [lindex $stop 0] {
        flop {
          set last [lindex $stop 1]
          incr length
          set net [[$last findITerm QN] getNet]
        }
        partition {
          set last [lindex $stop 1]
          set net [[$last findITerm "scan_out\[[lindex $stop 2]\]"] getNet]
        }
        default {
          break
        }
      }
    }
    if {[lindex $stop 0] ne "port"} {
      unable scan_chain_$chain "does not reach scan_out\[$chain\] after $length flops"
      continue
    }
    incr chained $length
    if {$length > $longest} {
      set longest $length
      set longest_chain $chain
    }
    if {$last ne "" && [string match $sync_first_stage [$last getName]]} {
      puts "targets: chain $chain ends on synchronizer stage [$last getName]"
      incr sync_ends
    }
  }
  if {$chains == 0} {
    unable scan_chains "no scan_in ports"
  } else {
    verdict [expr {$longest <= $chain_limit}] scan_chain_flops "$longest" $chain_limit
    verdict [expr {$sync_ends == 0}] scan_chain_sync_ends $sync_ends 0
    figure_only scan_chains "$chains/$chained"
    puts "targets: $chains chains, $chained own flops, chain $longest_chain the longest"
  }
}

finish
