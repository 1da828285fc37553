# ============================================================================
# tap_report.tcl : H-tree taps and segments at one corner
# ============================================================================

# One corner a session, so that no view carries another corner's delays
set corner $::env(TAP_CORNER)
array set corner_tag {
  slow    SS
  typical TT
  fast    FF
}
set tag $corner_tag($corner)

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
foreach partition {vlsu_slice vlsu_center} {
  read_liberty $::env(BLOCK_DIR)/${partition}_$corner.lib
}

read_db $::env(TAP_DB)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/vlsu.sdc
read_spef [file rootname $::env(TAP_DB)].spef

source $::env(FLOW_DIR)/vlsu/clock_balance.tcl

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

set report [open $::env(TAP_REPORT) w]
puts $report [format "corner %s" $corner]
puts $report [format "%-10s %10s %10s %10s" tap pin_ps insertion_ps register_ps]

set arrivals {}
foreach name {u_slice0 u_slice1 u_slice2 u_slice3 u_center} {
  set master [[[[ord::get_db_block] findInst $name] getMaster] getName]
  set pin [get_property [get_pins $name/clk] arrival_max_rise]
  set insertion [partition_insertion $master $corner]
  set register [expr {$pin + $insertion}]
  lappend arrivals $register
  puts $report [format "%-10s %10.1f %10.1f %10.1f" $name $pin $insertion $register]
}
set sides [dict keys [top_taps]]
foreach side $sides {
  set top($side) [tap_arrival $side]
  puts $report [format "%-10s %10s %10s %10.1f" top_$side - - $top($side)]
}

set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / 5.0}]
puts $report [format "spread of the five partition taps %.1f ps" $spread]
foreach side $sides {
  puts $report [format "top %s registers against the partition mean %+.1f ps" $side \
    [expr {$top($side) - $mean}]]
}

# Spread of the registers behind each top tap
foreach side $sides {
  set values {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock] || [top_side [$iterm getInst]] ne $side} {
      continue
    }
    lappend values [get_property $pin arrival_max_rise]
  }
  puts $report [format "top %s registers: %d, spread %.1f ps (%.1f to %.1f)" $side [llength $values] \
    [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# ----------------------------------------------------------------------------
# Segments
# ----------------------------------------------------------------------------

# A missing segment or an unrouted one ends the report with exit 1, so that
# no figure stands for a tree that is not there.
proc stop {text} {
  global report
  puts $report "FAIL $text"
  close $report
  puts "FAIL $text"
  exit 1
}

proc microns {dbu} {
  ord::dbu_to_microns $dbu
}

# Every tap of the tree: the five partitions' and the top's own
set block [ord::get_db_block]
set tap_names {}
foreach inst [$block getInsts] {
  if {[regexp {^htree_tap_(.+)$} [$inst getName] -> name] && ![regexp {_delay\d+$} $name]} {
    lappend tap_names $name
  }
}
foreach name {u_slice0 u_slice1 u_slice2 u_slice3 u_center} {
  if {$name ni $tap_names} {
    stop "no tap htree_tap_$name"
  }
}

# Nets from each tap back to the clock port, through the trunk, branches,
# delay chains and any repair buffer between them
set segments [dict create]
foreach name [lsort $tap_names] {
  set tap [$block findInst htree_tap_$name]
  set net [[$tap findITerm Y] getNet]
  for {set hops 0} {$hops < 100} {incr hops} {
    if {$net eq "NULL"} {
      stop "htree_tap_$name has an open input or output on the way to the clock port"
    }
    dict set segments [$net getName] $net
    if {[llength [$net getBTerms]] > 0} {
      break
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || [$driver findITerm A] eq "NULL"} {
      stop "[$net getName] has no buffer behind it on the way to the clock port"
    }
    set net [[$driver findITerm A] getNet]
  }
  if {[llength [$net getBTerms]] == 0} {
    stop "htree_tap_$name does not lead back to the clock port"
  }
}
foreach name {htree_corner_net htree_south_net htree_lower_net htree_root_net htree_west_net htree_east_net} {
  if {![dict exists $segments $name]} {
    stop "trunk net $name is not on the way from the clock port to the taps"
  }
}

# From the port outwards, one branch or chain after the other
set order {}
set stack [list [[[$block findBTerm clk] getNet] getName]]
while {[llength $stack] > 0} {
  set stack [lassign $stack name]
  if {$name in $order || ![dict exists $segments $name]} {
    continue
  }
  lappend order $name
  set next {}
  foreach iterm [[dict get $segments $name] getITerms] {
    set output [[$iterm getInst] findITerm Y]
    if {![$iterm isOutputSignal] && $output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend next [[$output getNet] getName]
    }
  }
  set stack [concat [lsort $next] $stack]
}
if {[llength $order] != [dict size $segments]} {
  stop "[expr {[dict size $segments] - [llength $order]}] segments are not reached from the clock port"
}

# Routed length per layer from each net's dbWire: every path starts at a
# point, and each segment shape runs from the point before it to its own.
set layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend layers [$layer getName]
  }
}
set path  [odb::dbWirePath]
set shape [odb::dbWirePathShape]
set walker [odb::dbWirePathItr]
array set length {}
foreach name $order {
  set wire [[dict get $segments $name] getWire]
  if {$wire eq "NULL"} {
    stop "segment $name has no routed wire"
  }
  set total 0
  $walker begin $wire
  while {[$walker getNextPath $path]} {
    set point [$path cget -point]
    set x [$point getX]
    set y [$point getY]
    while {[$walker getNextShape $shape]} {
      set point [$shape cget -point]
      if {[[$shape cget -shape] isSegment]} {
        set run [expr {abs([$point getX] - $x) + abs([$point getY] - $y)}]
        set layer [[$shape cget -layer] getName]
        if {![info exists length($name,$layer)]} {
          set length($name,$layer) 0
        }
        incr length($name,$layer) $run
        incr total $run
      }
      set x [$point getX]
      set y [$point getY]
    }
  }
  if {$total == 0} {
    stop "segment $name has no routed wire"
  }
  set length($name) $total
}
set used {}
foreach layer $layers {
  foreach name $order {
    if {[info exists length($name,$layer)]} {
      lappend used $layer
      break
    }
  }
}

puts $report ""
puts $report "H-tree segments, routed length per layer (um)"
puts $report [format "%-30s %s %9s" segment [join [lmap layer $used {format %7s $layer}] " "] total]
foreach name $order {
  set cells {}
  foreach layer $used {
    set value [expr {[info exists length($name,$layer)] ? [microns $length($name,$layer)] : 0.0}]
    lappend cells [format %7.1f $value]
  }
  puts $report [format "%-30s %s %9.1f" $name [join $cells " "] [microns $length($name)]]
}

# Late rising arrivals, as for the taps. The driver's own delay runs from
# its input to its output, the wire's from its output to each load.
proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || abs($value) > 1e6} {
    stop "no clock arrival at [get_full_name $pin]"
  }
  return $value
}

puts $report ""
puts $report "H-tree segments, driver and wire delay (ps)"
puts $report [format "%-30s %-32s %-36s %8s %8s" segment driver load driver_ps wire_ps]
foreach name $order {
  set net [dict get $segments $name]
  set driver_delay -
  if {[llength [$net getBTerms]] > 0} {
    set driver_name clk
    set driver_pin [sta::get_port_pin_error port [get_ports clk]]
  } else {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
      }
    }
    set driver_name [$inst getName]/Y
    set driver_pin [get_pins $driver_name]
    set driver_delay [format %8.1f [expr {[arrival $driver_pin] - [arrival [get_pins [$inst getName]/A]]}]]
  }
  set start [arrival $driver_pin]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set load_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    puts $report [format "%-30s %-32s %-36s %8s %8.1f" $name $driver_name $load_name $driver_delay \
      [expr {[arrival [get_pins $load_name]] - $start}]]
  }
}
puts $report "The wire delay from the clk port includes the driving cell that the SDC sets on it."
close $report

set channel [open $::env(TAP_REPORT)]
puts [read $channel]
close $channel
