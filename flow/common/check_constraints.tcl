# ============================================================================
# check_constraints.tcl : the SDC on the scan netlist, one mode
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_STAGE).odb
read_sdc $::env(CONSTRAINTS_SDC)

# Any unclocked register or unconstrained endpoint fails the mode here, and
# make fails the log on any STA warning as well.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set problems [string trim [sta::redirect_string_end]]

set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
if {$problems ne ""} {
  puts $problems
  puts "check_constraints: $mode FAILED"
} else {
  puts "check_constraints: $mode clean"
}
