# ============================================================================
# cts_post.tcl : top register balance, then timing repair
# ============================================================================

source $::env(FLOW_DIR)/vlsu/clock_balance.tcl

# Top registers against the partitions
set_propagated_clock [all_clocks]
balance_taps [dict create \
  u_slice0 htree_tap_u_slice0 \
  u_slice1 htree_tap_u_slice1 \
  u_slice2 htree_tap_u_slice2 \
  u_slice3 htree_tap_u_slice3 \
  u_center htree_tap_u_center \
  top      htree_tap_top] 3.0
detailed_placement

source $::env(FLOW_DIR)/common/cts_post.tcl
