# ============================================================================
# cts_post.tcl : top register balance, then timing repair in both modes
# ============================================================================

source $::env(FLOW_DIR)/vlsu/clock_balance.tcl

# Top registers against the partitions
set_propagated_clock [all_clocks]
balance_leaves [dict values [top_taps]] 10.0
balance_taps [top_taps] {u_slice0 u_slice1 u_slice2 u_slice3 u_center} 3.0
detailed_placement

# Hold delay cells
# The request inputs reach their registers beside the pins in about 15 ps,
# and their hold check against the mean register arrival carries the 5%
# derates of two clock paths that share no pin past the root. The tree
# step put 5,210 BUFx2 on them (run T17). The kit's hold cells give more
# delay per area (HB4xp67 38 ps at FF in 0.102 um2, BUFx2 17 ps in
# 0.073), so hold repair at the top may use them, and nothing else does.
unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]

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
