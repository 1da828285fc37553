# ============================================================================
# tap_eco.tcl : threshold swaps in the tap chains of the routed top
# ============================================================================

# The taps were balanced on placement estimates. On the routed database,
# with its extracted parasitics, the center's chain and the top's own taps
# move cells between RVT and LVT, which keeps every wire and via, as long as
# that brings the larger of the SS and FF errors down. Only the GDS is then
# written again.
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
# Swaps
# ----------------------------------------------------------------------------

set partitions {u_slice0 u_slice1 u_slice2 u_slice3 u_center}
set trims [list \
  u_center htree_tap_u_center {u_slice0 u_slice1 u_slice2 u_slice3} \
  upper    htree_tap_upper    $partitions \
  lower    htree_tap_lower    $partitions]

set block [ord::get_db_block]
foreach {group tap references} $trims {
  set target_slow 0.0
  set target_fast 0.0
  foreach reference $references {
    set target_slow [expr {$target_slow + [tap_arrival $reference slow] / [llength $references]}]
    set target_fast [expr {$target_fast + [tap_arrival $reference fast] / [llength $references]}]
  }

  set cells [list [$block findInst $tap]]
  foreach inst [$block getInsts] {
    if {[string match ${tap}_delay* [$inst getName]]} {
      lappend cells $inst
    }
  }

  set error [balance_error $group $target_slow $target_fast]
  set before $error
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
      set trial [balance_error $group $target_slow $target_fast]
      if {[lindex $trial 0] < [lindex $error 0] - 0.05} {
        set error $trial
        incr swaps
        set improved 1
      } else {
        $inst swapMaster $own
      }
    }
  }
  puts [format "Tap ECO %-20s %2d swaps in %2d cells: slow %+6.1f to %+6.1f ps, fast %+6.1f to %+6.1f ps" \
    $tap $swaps [llength $cells] [lindex $before 1] [lindex $error 1] [lindex $before 2] [lindex $error 2]]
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
