# ============================================================================
# eco.tcl : threshold swaps on the routed database
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)

set margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 5.0}]
report_worst_slack -max -digits 1

# ----------------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------------

# Cells on the failing setup paths move from RVT to the LVT cell of the
# same footprint. The layout keeps every wire and via, so the extracted
# parasitics still hold and only the GDS is written again.
set swapped 0
for {set pass 1} {$pass <= 5} {incr pass} {
  set paths [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
    -slack_max $margin]
  if {[llength $paths] == 0} {
    break
  }
  set before $swapped
  foreach path $paths {
    foreach pin [[$path path] pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL"} {
        continue
      }
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {![string match *_ASAP7_75t_R $name]} {
        continue
      }
      set faster [[ord::get_db] findMaster [string range $name 0 end-1]L]
      if {$faster ne "NULL"} {
        $inst swapMaster $faster
        incr swapped
      }
    }
  }
  puts "ECO pass $pass: [llength $paths] endpoints under $margin ps, [expr {$swapped - $before}] swaps"
  if {$swapped == $before} {
    break
  }
}

puts "ECO: $swapped cells moved to LVT"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_db $::env(RESULTS_DIR)/6_final.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
