# ============================================================================
# slice_droute.tcl : ECO detailed route of the touched nets
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_3_grt.odb eco_0_start.sdc

set_propagated_clock [all_clocks]
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/eco_maze.log \
  -droute_end_iter 30 -verbose 1
global_connect
write_db $::env(RESULTS_DIR)/eco_4_route.odb
