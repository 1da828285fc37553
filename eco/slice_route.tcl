# ============================================================================
# slice_route.tcl : ECO placement and routing of the touched nets
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_1_edit.odb eco_0_start.sdc
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(RESULTS_DIR)/eco_0_start.odb
set start_block [[$start_db getChip] getBlock]

# Start cells by name, with their masters and places
set start_cells [dict create]
foreach inst [$start_block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Pins of every signal net, to find the nets that the edit touched
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}
set start_pins [net_pins $start_block]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Fill is taken out and put back where no new cell lands, under its own
# name, so that only the fill beside the new cells changes.
set fill [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    dict set fill [$inst getName] [list [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]]
  }
}
# The incremental global router routes again only the nets that change
# while it is open. A new net that no placement move touches would keep no
# guide, and SE6 left 51 of them unrouted. Every net with new pins, and
# every scan enable net (see below), therefore loses a pin before the
# router opens and gets it back after.
set scan_enable {}
foreach inst [$block getInsts] {
  set iterm [$inst findITerm SE]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    lappend scan_enable [[$iterm getNet] getName]
  }
}
set scan_enable [lsort -unique $scan_enable]
set reconnect {}
dict for {name names} [net_pins $block] {
  if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne $names || $name in $scan_enable} {
    set net [$block findNet $name]
    set iterm [lindex [$net getITerms] 0]
    $iterm disconnect
    lappend reconnect $iterm $net
  }
}
remove_fillers
global_route -start_incremental
foreach {iterm net} $reconnect {
  $iterm connect $net
}
puts "ECO route: [expr {[llength $reconnect] / 2}] nets marked for the global router"

# Only new cells move
set new_cells {}
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend new_cells $inst
  }
}
detailed_placement

# ----------------------------------------------------------------------------
# Repair of the touched nets
# ----------------------------------------------------------------------------

# The edit hangs new loads on nets that it takes from the start, and run
# SE4 left 80 pins over the 320 ps slew limit at SS on them. Only the nets
# with new pins are repaired, and only buffers may be used, so that no
# start cell is resized: footprint-kept resizing still took flip-flops to
# wider cells, and held cells stop buffering before their pins (RSZ-3006).
# The margin is the slice flow's own (SLEW_MARGIN, 20%).
set held_nets {}
dict for {name names} [net_pins $block] {
  if {[dict exists $start_pins $name] && [dict get $start_pins $name] eq $names} {
    set net [$block findNet $name]
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
set_dont_use [get_lib_cells *]
unset_dont_use [get_lib_cells {*/BUFx2_* */BUFx3_* */BUFx4_* */BUFx4f_* */BUFx5_* */BUFx6f_* */BUFx8_* */BUFx10_*}]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
set cells_before_repair [llength [$block getInsts]]
repair_design -slew_margin $::env(SLEW_MARGIN) -verbose
puts "ECO repair: [expr {[llength [$block getInsts]] - $cells_before_repair}] cells added on the touched nets"
foreach net $held_nets {
  $net setDoNotTouch 0
}
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    lappend new_cells $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# The new fill takes the old fill's names where it lies as before, so that
# only the fill beside the new cells counts as changed.
filler_placement $::env(FILL_CELLS)
set old_fill [dict create]
dict for {name item} $fill {
  lassign $item master x y orient
  dict set old_fill [list [$master getName] $x $y $orient] $name
}
set fill_insts {}
set index 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    $inst rename eco_fill_[incr index]
    lappend fill_insts $inst
  }
}
set fill_kept 0
set fill_new 0
foreach inst $fill_insts {
  set key [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $old_fill $key]} {
    $inst rename [dict get $old_fill $key]
    incr fill_kept
  } else {
    incr fill_new
  }
}
set fill_taken [expr {[dict size $fill] - $fill_kept}]
global_connect
check_placement -verbose

# No start cell may move
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    continue
  }
  lassign [dict get $start_cells $name] master x y orient
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
    puts "ECO place: $name moved"
    incr moved
  }
}
if {$moved > 0} {
  error "ECO place: $moved start cells moved"
}
puts "ECO place: [llength $new_cells] new cells placed, $fill_taken fill cells taken out, $fill_new put in, $fill_kept kept, no start cell moved"
write_db $::env(RESULTS_DIR)/eco_2_place.odb

# ----------------------------------------------------------------------------
# Global route of the touched nets
# ----------------------------------------------------------------------------

set touched {}
dict for {name names} [net_pins $block] {
  if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne $names} {
    lappend touched $name
  }
}
# The router of an ECO finds access points only for the pins of the nets
# that it must route. When it rips up an untouched scan enable net beside
# the new cells, it stops with DRT-1231 on one of that net's pins (two such
# nets in runs SE1 and SE2). Every net of the scan_en tree's last level is
# therefore routed again from the start.
puts "ECO route: [llength $scan_enable] scan enable nets routed again"
set touched [lsort -unique [concat $touched $scan_enable]]
foreach name $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO route: [llength $touched] nets with new pins or cells"
set stream [open $::env(REPORTS_DIR)/eco_touched_nets.txt w]
puts $stream [join $touched "\n"]
close $stream

global_route -end_incremental -verbose
write_db $::env(RESULTS_DIR)/eco_3_grt.odb
