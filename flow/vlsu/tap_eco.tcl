# ============================================================================
# tap_eco.tcl : threshold swaps in the tap chains of the routed top
# ============================================================================

# The taps were balanced on placement estimates. On the routed database,
# with its extracted parasitics, tap and chain cells move between RVT and
# LVT, which keeps every wire and via, as long as that brings the larger of
# the SS and FF errors down. Only the GDS is then written again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
source $::env(FLOW_DIR)/vlsu/clock_balance.tcl

# Same cell at the other threshold, or nothing
proc other_threshold {inst} {
  set name [[$inst getMaster] getName]
  switch -glob $name {
    *_ASAP7_75t_R { set other [string range $name 0 end-1]L }
    *_ASAP7_75t_L { set other [string range $name 0 end-1]R }
    default       { return "" }
  }
  set master [[ord::get_db] findMaster $other]
  expr {$master eq "NULL" ? "" : $master}
}

# ----------------------------------------------------------------------------
# Partition taps
# ----------------------------------------------------------------------------

# The five partition taps are trimmed together: the branch buffers, the
# slice taps and the center's chain move between thresholds while that
# narrows the larger of the SS and FF spreads of the five register
# arrivals. The routed branches left the east slices 13 ps later than the
# west ones at SS (run T14).
set partitions {u_slice0 u_slice1 u_slice2 u_slice3 u_center}
set block [ord::get_db_block]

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

# Cells of one tap: the tap and its delay chain
proc tap_cells {tap} {
  set block [ord::get_db_block]
  set cells [list [$block findInst $tap]]
  foreach inst [$block getInsts] {
    if {[string match ${tap}_delay* [$inst getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

# Keep each swap that lowers the first figure of COST, or keeps it and
# lowers the sum of the others, until none does
proc better {trial best} {
  if {[lindex $trial 0] < [lindex $best 0] - 0.05} {
    return 1
  }
  set trial_rest [tcl::mathop::+ {*}[lmap value [lrange $trial 1 end] {expr {abs($value)}}]]
  set best_rest [tcl::mathop::+ {*}[lmap value [lrange $best 1 end] {expr {abs($value)}}]]
  expr {[lindex $trial 0] < [lindex $best 0] + 0.05 && $trial_rest < $best_rest - 0.05}
}

proc trim_cells {cells cost} {
  set best [{*}$cost]
  set swaps 0
  set improved 1
  while {$improved} {
    set improved 0
    foreach inst $cells {
      set other [other_threshold $inst]
      if {$other eq ""} {
        continue
      }
      set own [$inst getMaster]
      $inst swapMaster $other
      set trial [{*}$cost]
      if {[better $trial $best]} {
        set best $trial
        incr swaps
        set improved 1
      } else {
        $inst swapMaster $own
      }
    }
  }
  list $swaps $best
}

set cells [list [$block findInst htree_west] [$block findInst htree_east]]
foreach partition $partitions {
  lappend cells {*}[tap_cells htree_tap_$partition]
}
set before [partition_spread $partitions]
lassign [trim_cells $cells [list partition_spread $partitions]] swaps after
puts [format "Tap ECO partitions %2d swaps in %2d cells: spread SS %.1f to %.1f ps, FF %.1f to %.1f ps" \
  $swaps [llength $cells] [lindex $before 1] [lindex $after 1] [lindex $before 2] [lindex $after 2]]

# ----------------------------------------------------------------------------
# Top taps
# ----------------------------------------------------------------------------

# Each top tap against the partitions' mean arrival
foreach side [dict keys [top_taps]] {
  set target_slow 0.0
  set target_fast 0.0
  foreach partition $partitions {
    set target_slow [expr {$target_slow + [tap_arrival $partition slow] / 5.0}]
    set target_fast [expr {$target_fast + [tap_arrival $partition fast] / 5.0}]
  }
  set cells [tap_cells htree_tap_$side]
  set before [balance_error $side $target_slow $target_fast]
  lassign [trim_cells $cells [list balance_error $side $target_slow $target_fast]] swaps after
  puts [format "Tap ECO %-9s %2d swaps in %2d cells: slow %+6.1f to %+6.1f ps, fast %+6.1f to %+6.1f ps" \
    $side $swaps [llength $cells] [lindex $before 1] [lindex $after 1] [lindex $before 2] [lindex $after 2]]
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_db $::env(RESULTS_DIR)/6_final.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
