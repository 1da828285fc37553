# ============================================================================
# clock_balance.tcl : tap arrivals and delay chains for the H-tree
# ============================================================================

# Partition insertion delay, written with each partition's view
proc partition_insertion {master corner} {
  set file $::env(BLOCK_DIR)/${master}_$corner.insertion
  if {![file exists $file]} {
    error "No insertion delay for $master at $corner ($file)"
  }
  set channel [open $file]
  lassign [read $channel] mean minimum maximum
  close $channel
  return $mean
}

# Side of a top-level cell: a port register of the north strip, else
# north or south of the center's middle
proc top_side {inst} {
  set group [$inst getGroup]
  if {$group ne "NULL" && [string match port_* [$group getName]]} {
    return port
  }
  set center [[[ord::get_db_block] findInst u_center] getBBox]
  set middle_y [expr {([$center yMin] + [$center yMax]) / 2}]
  lassign [$inst getLocation] x y
  expr {$y >= $middle_y ? "upper" : "lower"}
}

# The top's own taps that htree.tcl made, by side
proc top_taps {} {
  set taps [dict create]
  foreach side {upper lower port} {
    if {[[ord::get_db_block] findInst htree_tap_$side] ne "NULL"} {
      dict set taps $side htree_tap_$side
    }
  }
  return $taps
}

# Register arrival behind one tap (ps), at the slow corner or the fast one.
# A partition counts its clock pin's arrival plus its own mean insertion,
# the top its registers' mean: all of them (top), or those of one side
# (upper, lower, port). With both corners loaded, the fast arrival is the least
# early one, with the late derate put back, since the partitions' insertion
# carries it.
proc pin_arrival {pin corner} {
  if {$corner eq "fast"} {
    return [expr {[get_property $pin arrival_min_rise] * 1.05 / 0.95}]
  }
  get_property $pin arrival_max_rise
}

proc tap_arrival {group {corner slow}} {
  set block [ord::get_db_block]
  if {$group in {top upper lower port}} {
    set total 0.0
    set count 0
    foreach pin [all_registers -edge_triggered -clock_pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
        continue
      }
      if {$group ne "top" && [top_side [$iterm getInst]] ne $group} {
        continue
      }
      set total [expr {$total + [pin_arrival $pin $corner]}]
      incr count
    }
    if {$count == 0} {
      error "No top-level register on the clock for $group"
    }
    return [expr {$total / $count}]
  }
  set master [[[$block findInst $group] getMaster] getName]
  expr {[pin_arrival [get_pins $group/clk] $corner] + [partition_insertion $master $corner]}
}

# Put one buffer in front of the tap's driver, at the driver's place
proc prepend_buffer {tap master_name index} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set driver [$block findInst $tap]
  set input [$driver findITerm A]
  set net [$input getNet]
  while {[$block findInst ${tap}_delay$index] ne "NULL"} {
    incr index
  }
  set name ${tap}_delay$index
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  $input disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $input connect $output
  lassign [$driver getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Take the newest chain buffer out again
proc drop_buffer {tap buffer} {
  set driver [[ord::get_db_block] findInst $tap]
  set input [$driver findITerm A]
  set net [[$buffer findITerm A] getNet]
  set output [$input getNet]
  $input disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  $input connect $net
}

# Distance of one group from the targets: the larger of the two corners'
# errors, then the errors themselves (ps)
proc balance_error {group target_slow target_fast} {
  set slow [expr {[tap_arrival $group slow] - $target_slow}]
  set fast [expr {[tap_arrival $group fast] - $target_fast}]
  list [expr {max(abs($slow), abs($fast))}] $slow $fast
}

# Delay chains in front of the taps of TAPS (group and tap cell) that are
# early against the mean arrival of the REFERENCES groups. A chain cell
# delays the slow and fast corners in a fixed ratio: FF takes 0.52 of the
# SS delay for BUFx2 RVT, and a chain of small cells balanced at one corner
# left the center 43.5 ps early at FF (run T11) and 15.6 ps early with both
# corners balanced (run T16). The partitions' trees are built of BUFx24 LVT
# stages, each driving wire to the next, at 0.65. So the chain repeats
# that stage: each new cell is the one of a few LVT buffers, mostly BUFx24,
# and the wire to the cell after it, that bring the larger of the two
# corners' errors down most. The chain grows through the top region,
# between the center and the north strip. It ends when no choice does
# better or both errors are within TOLERANCE (ps), and the tap itself is
# then sized to the smallest error.
proc balance_taps {taps references tolerance} {
  set delay_buffers {BUFx24_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx4_ASAP7_75t_L}
  set tap_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L
                   BUFx12f_ASAP7_75t_L BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R}
  set db [ord::get_db]

  estimate_parasitics -placement
  set target_slow 0.0
  set target_fast 0.0
  foreach group $references {
    set target_slow [expr {$target_slow + [tap_arrival $group slow] / [llength $references]}]
    set target_fast [expr {$target_fast + [tap_arrival $group fast] / [llength $references]}]
  }

  set block [ord::get_db_block]
  set strip_y [[[$block findInst u_slice0] getBBox] yMax]
  set region_ly [[[$block findInst u_center] getBBox] yMax]
  set wires [lmap length {0 10 20 30} {ord::microns_to_dbu $length}]
  dict for {group tap} $taps {
    set count 0
    set error [balance_error $group $target_slow $target_fast]
    lassign [[$block findInst $tap] getLocation] next_x next_y
    set direction [expr {$next_y < $strip_y ? 1 : -1}]
    while {[lindex $error 0] > $tolerance} {
      set buffer [prepend_buffer $tap [lindex $delay_buffers 0] $count]
      set choice {}
      foreach wire $wires {
        set y [expr {$next_y + $direction * $wire}]
        if {$wire > 0 && ($y < $region_ly || $y > $strip_y)} {
          continue
        }
        $buffer setLocation $next_x $y
        foreach name $delay_buffers {
          $buffer swapMaster [$db findMaster $name]
          estimate_parasitics -placement
          set trial [balance_error $group $target_slow $target_fast]
          if {$choice eq {} || [lindex $trial 0] < [lindex $choice 0]} {
            set choice [list [lindex $trial 0] $name $trial $wire]
          }
        }
      }
      if {[lindex $choice 0] >= [lindex $error 0]} {
        drop_buffer $tap $buffer
        estimate_parasitics -placement
        break
      }
      $buffer swapMaster [$db findMaster [lindex $choice 1]]
      set next_y [expr {$next_y + $direction * [lindex $choice 3]}]
      $buffer setLocation $next_x $next_y
      set error [lindex $choice 2]
      incr count
      if {$count > 60} {
        error "Tap $tap of $group needs more than 60 delay buffers"
      }
    }

    # A residue below one cell's delay goes to the tap's own size
    if {[lindex $error 0] > $tolerance} {
      set driver [[ord::get_db_block] findInst $tap]
      set best [list [lindex $error 0] [[$driver getMaster] getName] $error]
      foreach name $tap_buffers {
        $driver swapMaster [$db findMaster $name]
        estimate_parasitics -placement
        set trial [balance_error $group $target_slow $target_fast]
        if {[lindex $trial 0] < [lindex $best 0]} {
          set best [list [lindex $trial 0] $name $trial]
        }
      }
      $driver swapMaster [$db findMaster [lindex $best 1]]
      set error [lindex $best 2]
      estimate_parasitics -placement
    }
    puts [format "Tap %-22s %-9s %2d delay buffers, against the references slow %+6.1f ps, fast %+6.1f ps" \
      $tap $group $count [lindex $error 1] [lindex $error 2]]
  }
}

# Nets of the tree behind TAP that drive registers, with their register
# clock pins
proc tree_leaves {tap} {
  set clock_pins [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set clock_pins [sta::sta_to_db_pin $pin] $pin
  }
  set leaves [dict create]
  set nets [list [[[[ord::get_db_block] findInst $tap] findITerm Y] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[dict exists $clock_pins $iterm]} {
        dict lappend leaves [$net getName] [dict get $clock_pins $iterm]
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set output NULL
      if {[string match BUF* $master]} {
        set output [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master]} {
        set output [[$inst findITerm GCLK] getNet]
      }
      if {$output ne "NULL"} {
        lappend nets $output
      }
    }
  }
  return $leaves
}

# Mean arrival of each leaf net's registers (ps)
proc leaf_means {leaves} {
  estimate_parasitics -placement
  set means [dict create]
  dict for {net pins} $leaves {
    set total 0.0
    foreach pin $pins {
      set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    dict set means $net [expr {$total / [llength $pins]}]
  }
  return $means
}

# Leaf balance behind the top's taps. The tree builder left the top's own
# registers spread over 54 ps at placement (T12), and the scan links between
# neighbouring registers on early and late leaves took most of the hold
# buffers. A buffer goes in front of each leaf driver whose registers arrive
# more than TOLERANCE (ps) before the tree's latest leaf, and comes out again
# where it makes the leaf later than the latest, one pass at a time.
proc balance_leaves {taps tolerance} {
  set block [ord::get_db_block]
  set delay_buffer BUFx2_ASAP7_75t_L
  foreach tap $taps {
    set leaves [tree_leaves $tap]
    set means [leaf_means $leaves]
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    set added 0
    for {set pass 1} {$pass <= 4} {incr pass} {
      set inserted {}
      dict for {net mean} $means {
        if {$latest - $mean <= $tolerance} {
          continue
        }
        set driver {}
        foreach iterm [[$block findNet $net] getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
          }
        }
        if {$driver eq {} || [$driver findITerm A] eq "NULL"} {
          continue
        }
        lappend inserted $net [prepend_buffer [$driver getName] $delay_buffer 0] [$driver getName]
      }
      if {[llength $inserted] == 0} {
        break
      }
      set means [leaf_means $leaves]
      set kept 0
      foreach {net buffer driver} $inserted {
        if {[dict get $means $net] > $latest + $tolerance} {
          drop_buffer $driver $buffer
        } else {
          incr kept
        }
      }
      incr added $kept
      set means [leaf_means $leaves]
      if {$kept == 0} {
        break
      }
    }
    set values [dict values $means]
    puts [format "Leaf balance %-20s %3d leaves, %3d buffers, leaves from %.1f to %.1f ps" \
      $tap [dict size $leaves] $added [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
}
