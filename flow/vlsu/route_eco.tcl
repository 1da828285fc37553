# ============================================================================
# route_eco.tcl : slew, hold, trunk and marker repair on the routed top
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source $::env(FLOW_DIR)/vlsu/parasitics.tcl

foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set gcell [$block getGCellTileSize]

puts "Route ECO, before"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -violators

# Pins of every net, to find the nets that the edits touch
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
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

set pins_before [net_pins]
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [$inst getLocation]
}

# ----------------------------------------------------------------------------
# Nets to route again
# ----------------------------------------------------------------------------

# Nets over the slew limit on the extracted parasitics
sta::redirect_string_begin
report_check_types -max_slew -violators
set text [sta::redirect_string_end]
set slew_nets {}
foreach line [split $text "\n"] {
  if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      lappend slew_nets [get_full_name [get_nets -of_objects $pin]]
    }
  }
}
set slew_nets [lsort -unique $slew_nets]
puts "Route ECO: [llength $slew_nets] nets over the slew limit"

# Nets that the detailed router left with markers
set report $::env(REPORTS_DIR)/5_route_drc.rpt
if {![file exists $report]} {
  error "Route ECO: no router report $report"
}
set stream [open $report]
set marker_nets {}
foreach {match name} [regexp -all -inline {net:(\S+)} [read $stream]] {
  lappend marker_nets $name
}
close $stream
set marker_nets [lsort -unique $marker_nets]
puts "Route ECO: [llength $marker_nets] nets with router markers"

# ----------------------------------------------------------------------------
# Global routing layers
# ----------------------------------------------------------------------------

# M7 open over the center, see eco_routing.tcl
source $::env(FLOW_DIR)/vlsu/eco_routing.tcl
eco_routing_layers

remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------------
# Partition taps
# ----------------------------------------------------------------------------

# The five partitions' register arrivals spread by 17.1 ps at SS and 13.7
# ps at FF after the threshold swaps of T18: the center, whose own tree is
# 114 ps shorter at SS, comes 16 ps late at SS and 10 ps early at FF,
# because its chain's RVT cells slow down more than the slices' LVT trees
# between FF and SS. The branch, tap and chain cells may therefore take
# any buffer size and threshold, one cell at a time, while that lowers the
# larger of the two corners' spreads. Their nets are then routed again.
source $::env(FLOW_DIR)/vlsu/clock_balance.tcl
set partitions {u_slice0 u_slice1 u_slice2 u_slice3 u_center}

proc partition_spread {partitions} {
  set spreads {}
  foreach corner {slow fast} {
    set arrivals {}
    foreach partition $partitions {
      lappend arrivals [tap_arrival $partition $corner]
    }
    lappend spreads [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
  }
  list [tcl::mathfunc::max {*}$spreads] {*}$spreads
}

set buffers {}
foreach size {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24
              HB1xp67 HB2xp67 HB3xp67 HB4xp67} {
  foreach threshold {R L SL} {
    set master [[ord::get_db] findMaster ${size}_ASAP7_75t_$threshold]
    if {$master ne "NULL"} {
      lappend buffers $master
    }
  }
}

set tap_cells [list [$block findInst htree_west] [$block findInst htree_east]]
foreach partition $partitions {
  foreach inst [$block getInsts] {
    if {[string match htree_tap_$partition* [$inst getName]]} {
      lappend tap_cells $inst
    }
  }
}

set masters_before [lmap inst $tap_cells {$inst getMaster}]
set before [partition_spread $partitions]
set best $before
set improved 1
while {$improved} {
  set improved 0
  foreach inst $tap_cells {
    set keep [$inst getMaster]
    foreach master $buffers {
      $inst swapMaster $master
      set trial [partition_spread $partitions]
      if {[lindex $trial 0] < [lindex $best 0] - 0.05} {
        set best $trial
        set keep $master
        set improved 1
      }
    }
    $inst swapMaster $keep
  }
}
set resized {}
foreach inst $tap_cells master $masters_before {
  if {[$inst getMaster] ne $master} {
    lappend resized $inst
    puts "Route ECO: [$inst getName] [$master getName] to [[$inst getMaster] getName]"
  }
}
puts [format "Route ECO: partition tap spread SS %.1f to %.1f ps, FF %.1f to %.1f ps, %d cells changed" \
  [lindex $before 1] [lindex $best 1] [lindex $before 2] [lindex $best 2] [llength $resized]]

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------

# Flat timing of T18 read one scan-in path into the center 6.2 ps worse
# than the top against the partitions' fast view (-2.4 against +3.8 ps),
# since the view leaves out the center's own input wire. The top's fast
# corner hold is therefore repaired to 8 ps on the extracted parasitics.
repair_timing -hold -hold_margin 8 -verbose

# ----------------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------------

# The nets over the slew limit are buffered alone, every other net being
# held, and routed again below. Repair estimates them from placement,
# which saw a third of the routed wire, so the margin is 50%.
set_dont_touch [get_nets *]
foreach net $slew_nets {
  unset_dont_touch [get_nets $net]
}
estimate_parasitics -placement
repair_design -slew_margin 50 -verbose
unset_dont_touch [get_nets *]

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

# Only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]] && $inst ni $resized
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set moved 0
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr added
  } elseif {[dict get $cells_before $name] ne [$inst getLocation]} {
    incr moved
  }
}
puts "Route ECO: $added cells added, $moved moved"

# ----------------------------------------------------------------------------
# Global route of the edits
# ----------------------------------------------------------------------------

set touched {}
set pins_after [net_pins]
dict for {name names} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $names} {
    lappend touched $name
  }
}
foreach inst $resized {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend touched [[$iterm getNet] getName]
    }
  }
}
set touched [lsort -unique $touched]
puts "Route ECO: [llength $touched] nets with new pins or cells"
foreach name $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -verbose

# ----------------------------------------------------------------------------
# Partition sides
# ----------------------------------------------------------------------------

# Vias beside the partition sides, see eco_routing.tcl
set blockages [eco_side_blockages]
puts "Route ECO: [llength $blockages] routing blockages beside the partition sides"

# A pin taken off before the incremental router starts, and put back
# after, makes it route the net again at the end
set reroute [lsort -unique [concat $slew_nets $marker_nets]]
set reconnect {}
foreach name $reroute {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "Route ECO: no net $name"
  }
  set iterm [lindex [$net getITerms] 0]
  $iterm disconnect
  lappend reconnect $iterm $net
}

global_route -start_incremental
foreach {iterm net} $reconnect {
  $iterm connect $net
}
foreach name $reroute {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "Route ECO: [llength $reroute] nets routed again"
global_route -end_incremental -verbose

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

# The global router took the trunk from htree_lower to htree_root round the
# center's west side (207 um, 55.5 ps of wire at SS in T18), since other
# nets filled the one M7 column left open over the center. Its guides are
# replaced by a straight M7 column over both buffers' gcells, with the via
# stacks at its ends.
proc gcell_box {iterm} {
  set gcell [[ord::get_db_block] getGCellTileSize]
  set box [$iterm getBBox]
  set x [expr {(([$box xMin] + [$box xMax]) / 2) / $gcell * $gcell}]
  set y [expr {(([$box yMin] + [$box yMax]) / 2) / $gcell * $gcell}]
  list $x $y [expr {$x + $gcell}] [expr {$y + $gcell}]
}

set trunk [$block findNet htree_lower_net]
set stack {M1 M2 M3 M4 M5 M6 M7}
foreach guide [$trunk getGuides] {
  odb::dbGuide_destroy $guide
}
set ends {}
foreach iterm [$trunk getITerms] {
  set box [gcell_box $iterm]
  lappend ends $box
  for {set level 0} {$level < 6} {incr level} {
    set guide [odb::dbGuide_create $trunk [$tech findLayer [lindex $stack $level]] \
      [$tech findLayer [lindex $stack [expr {$level + 1}]]] [odb::new_Rect {*}$box] 0]
    if {$level == 0} {
      $guide setIsConnectedToTerm 1
    }
  }
}
lassign [lindex $ends 0] ax0 ay0 ax1 ay1
lassign [lindex $ends 1] bx0 by0 bx1 by1
set column [list [expr {min($ax0, $bx0)}] [expr {min($ay0, $by0)}] \
  [expr {max($ax1, $bx1)}] [expr {max($ay1, $by1)}]]
odb::dbGuide_create $trunk [$tech findLayer M7] [$tech findLayer M7] [odb::new_Rect {*}$column] 0
if {[$trunk getWire] ne "NULL"} {
  odb::dbWire_destroy [$trunk getWire]
}
puts "Route ECO: trunk guided on M7 over [format %.1f [expr {([lindex $column 3] - [lindex $column 1]) / 1000.0}]] um"

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# The database before the detailed router, to start it again alone
write_db $::env(RESULTS_DIR)/8_route_eco_pre.odb

detailed_route -output_drc $::env(REPORTS_DIR)/8_route_eco_drc.rpt \
  -droute_end_iter 30 -verbose 1

foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
