# ============================================================================
# slew_eco.tcl : driver upsizing for the last slew misses
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source $::env(FLOW_DIR)/vlsu/parasitics.tcl

foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)

set block [ord::get_db_block]

# Load pins over the limit at either corner
set slew_limit 1e9
proc slew_misses {} {
  set misses {}
  foreach corner {slow fast} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -corner $corner
    set text [sta::redirect_string_end]
    foreach line [split $text "\n"] {
      if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name limit slew]} {
        lappend misses $name
        set ::slew_limit [expr {min($::slew_limit, $limit)}]
      }
    }
  }
  lsort -unique $misses
}

# ----------------------------------------------------------------------------
# Upsizing
# ----------------------------------------------------------------------------

# After the routed ECO of T19 two nets were still over 0.32 ns at SS, both
# driven by small buffers over wire that the detailed router lengthened
# round the partition sides. A net whose load lies more than 60 um from its
# driver gets a repeater halfway, of the driver's own cell, since a larger
# driver alone left a 195 um net at 0.372 ns once routed again. On a
# shorter net the driver steps up in drive, on its own threshold, until its
# loads are under 90% of the limit on the extracted wire.
set sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
set misses [slew_misses]
puts "Slew ECO: [llength $misses] pins over the limit"

set resized {}
set repeaters 0
foreach name $misses {
  set pin [get_pins $name]
  set net [get_nets -of_objects $pin]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    puts "Slew ECO: $name has no single driving pin, left"
    continue
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  if {$inst in $resized} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUFx[0-9a-z]+)_ASAP7_75t_(R|L|SL)$} $master -> size threshold]} {
    puts "Slew ECO: $name is driven by $master, not a buffer, left"
    continue
  }

  lassign [[sta::sta_to_db_pin $driver] getAvgXY] found driver_x driver_y
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found load_x load_y
  set distance [ord::dbu_to_microns [expr {abs($load_x - $driver_x) + abs($load_y - $driver_y)}]]
  if {$distance > 60.0} {
    set location [list [ord::dbu_to_microns [expr {($driver_x + $load_x) / 2}]] \
      [ord::dbu_to_microns [expr {($driver_y + $load_y) / 2}]]]
    set repeater [insert_buffer -net $net -buffer_cell $master -buffer_name slew_repeater \
      -location $location]
    lappend resized [sta::sta_to_db_inst $repeater]
    incr repeaters
    puts [format "Slew ECO: %s over %.1f um, repeater %s at %s" [get_full_name $net] $distance \
      [get_full_name $repeater] $location]
    continue
  }

  set original [$inst getMaster]
  set done 0
  foreach larger [lrange $sizes [expr {[lsearch $sizes $size] + 1}] end] {
    $inst swapMaster [[ord::get_db] findMaster ${larger}_ASAP7_75t_$threshold]
    set worst 0.0
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      set worst [expr {max($worst, [get_property $load slew_max])}]
    }
    if {$worst < 0.9 * $slew_limit} {
      set done 1
      break
    }
  }
  if {$done} {
    lappend resized $inst
    puts [format "Slew ECO: %s %s to %s over %.1f um, loads at %.1f ps" [$inst getName] $master \
      [[$inst getMaster] getName] $distance $worst]
  } else {
    $inst swapMaster $original
    puts "Slew ECO: [$inst getName] left, no size brings its loads under 90% of the limit"
  }
}

# ----------------------------------------------------------------------------
# Legalization and routing
# ----------------------------------------------------------------------------

# The resized cells and the repeaters move, every other cell stays. The
# fillers go first, since locked fillers would leave them no room.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {$inst ni $resized && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# A pin taken off before the incremental router starts, and put back
# after, makes it route the net again at the end
set nets {}
foreach inst $resized {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && $net ni $nets} {
      lappend nets $net
    }
  }
}
set reconnect {}
foreach net $nets {
  set iterm [lindex [$net getITerms] 0]
  $iterm disconnect
  lappend reconnect $iterm $net
}

# The layers and side blockages of the routed ECO, see eco_routing.tcl.
# With the stock layers the two nets of T19 went through the channel
# beside the center on the lower layers, and their slew rose to 0.438 ns.
source $::env(FLOW_DIR)/vlsu/eco_routing.tcl
eco_routing_layers
set blockages [eco_side_blockages]

global_route -start_incremental
foreach {iterm net} $reconnect {
  $iterm connect $net
}
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "Slew ECO: [llength $nets] nets routed again"
global_route -end_incremental -verbose
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The database before the detailed router, to start it again alone
write_db $::env(RESULTS_DIR)/9_slew_eco_pre.odb

detailed_route -output_drc $::env(REPORTS_DIR)/8_slew_eco_drc.rpt \
  -droute_end_iter 30 -verbose 1

foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
