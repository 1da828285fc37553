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

# Register arrival behind one tap (ps). A partition counts its clock pin's
# arrival plus its own mean insertion, the top its registers' mean.
proc tap_arrival {group} {
  set block [ord::get_db_block]
  if {$group eq "top"} {
    set total 0.0
    set count 0
    foreach pin [all_registers -edge_triggered -clock_pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
        continue
      }
      set total [expr {$total + [get_property $pin arrival_max_rise]}]
      incr count
    }
    if {$count == 0} {
      error "No top-level register on the clock"
    }
    return [expr {$total / $count}]
  }
  set master [[[$block findInst $group] getMaster] getName]
  expr {[get_property [get_pins $group/clk] arrival_max_rise] + [partition_insertion $master slow]}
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

# Delay chains in front of the early taps until every group arrives within
# TOLERANCE (ps) of the latest. The last buffer of each chain is sized to
# the smallest remaining error.
proc balance_taps {taps tolerance} {
  set slow_buffer BUFx2_ASAP7_75t_R
  set tap_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L
                   BUFx12f_ASAP7_75t_L BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R}
  set trim_buffers {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_L
                    BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

  estimate_parasitics -placement
  set target 0.0
  dict for {group tap} $taps {
    set target [expr {max($target, [tap_arrival $group])}]
  }

  dict for {group tap} $taps {
    set count 0
    while {$target - [tap_arrival $group] > $tolerance} {
      set early [expr {$target - [tap_arrival $group]}]
      set buffer [prepend_buffer $tap $slow_buffer $count]
      incr count
      estimate_parasitics -placement
      if {[tap_arrival $group] > $target + $tolerance} {
        set best {}
        foreach name $trim_buffers {
          $buffer swapMaster [[ord::get_db] findMaster $name]
          estimate_parasitics -placement
          set error [expr {abs([tap_arrival $group] - $target)}]
          if {$best eq {} || $error < [lindex $best 0]} {
            set best [list $error $name]
          }
        }
        if {[lindex $best 0] < $early} {
          $buffer swapMaster [[ord::get_db] findMaster [lindex $best 1]]
        } else {
          drop_buffer $tap $buffer
          incr count -1
        }
        estimate_parasitics -placement
        break
      }
      if {$count > 40} {
        error "Tap $tap of $group needs more than 40 delay buffers"
      }
    }
    # A residue below one buffer's delay goes to the tap's own size
    if {abs([tap_arrival $group] - $target) > $tolerance} {
      set driver [[ord::get_db_block] findInst $tap]
      set best [list [expr {abs([tap_arrival $group] - $target)}] [[$driver getMaster] getName]]
      foreach name $tap_buffers {
        $driver swapMaster [[ord::get_db] findMaster $name]
        estimate_parasitics -placement
        set error [expr {abs([tap_arrival $group] - $target)}]
        if {$error < [lindex $best 0]} {
          set best [list $error $name]
        }
      }
      $driver swapMaster [[ord::get_db] findMaster [lindex $best 1]]
      estimate_parasitics -placement
    }
    puts [format "Tap %-22s %-9s %2d delay buffers, arrival %7.1f ps, target %7.1f ps" \
      $tap $group $count [tap_arrival $group] $target]
  }
}
