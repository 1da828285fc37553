# ============================================================================
# cts_post.tcl : constraints on the built tree, then timing repair
# ============================================================================

# Port budgets count from the mean register arrival, which exists only now.
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
estimate_parasitics -placement

# The slice's SRAM inputs need about five hold buffers each, more than
# the default cap of a fifth of the instances allows in one call.
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_tns
report_wns
