# ============================================================================
# edge2_timing.tcl : address-unit edge 2 paths before and after the ECO
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(EDGE2_DB) eco_0_start.sdc
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(EDGE2_SPEF)
}
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]

# Edge 2 ends at the address registers of bits 16 to 31
set ends {}
for {set lane 0} {$lane < 4} {incr lane} {
  for {set bit 10} {$bit <= 25} {incr bit} {
    foreach kind {sum carry} {
      set pins [get_pins -quiet "u_address/address_${kind}\\\[$lane\\\]\\\[$bit\\\]\$_DFF_P_/D"]
      if {$pins ne ""} {
        lappend ends $pins
      }
    }
  }
}
if {[llength $ends] != 128} {
  error "edge 2: [llength $ends] address register pins found, not 128"
}

foreach {corner delay} {slow max fast min} {
  set paths [find_timing_paths -to $ends -path_delay $delay -corner $corner -group_path_count 1000 -endpoint_path_count 1]
  set worst [lindex [lsort -real [lmap path $paths {get_property $path slack}]] 0]
  puts [format "edge 2 %s %s: %d endpoints, worst slack %.1f ps" $corner \
    [expr {$delay eq "max" ? "setup" : "hold"}] [llength $paths] $worst]
}
report_checks -to $ends -path_delay max -corner slow -format full_clock_expanded -digits 1
