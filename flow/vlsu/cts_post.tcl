# ============================================================================
# cts_post.tcl : top register balance, then timing repair in both modes
# ============================================================================

source $::env(FLOW_DIR)/vlsu/clock_balance.tcl

# Top registers against the partitions
set_propagated_clock [all_clocks]
balance_leaves {htree_tap_upper htree_tap_lower} 10.0
balance_taps [dict create upper htree_tap_upper lower htree_tap_lower] \
  {u_slice0 u_slice1 u_slice2 u_slice3 u_center} 3.0
detailed_placement

source $::env(FLOW_DIR)/common/cts_post.tcl

# Hold in shift mode
# The top's flow holds scan_en at 0 (config.mk), so the enable's paths to
# the scan flops and clock gates were never repaired, and sign-off found
# -84 ps of hold on them in shift (run T11). They get a hold pass with the
# shift constraints, after which the functional ones are read again for
# the stages that follow.
set ::env(SIGNOFF_MODE) shift
source $::env(CONSTRAINTS_SDC)
estimate_parasitics -placement
repair_timing_helper -hold -max_buffer_percent 40
detailed_placement
check_placement -verbose

unset ::env(SIGNOFF_MODE)
source $::env(CONSTRAINTS_SDC)
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
