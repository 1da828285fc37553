# ============================================================================
# slice_reroute.tcl : ECO detailed route again after DRT-1231
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_3_grt.odb eco_0_start.sdc

set block [ord::get_db_block]
set attempt $::env(ECO_ATTEMPT)
set last_attempt $::env(ECO_LAST_ATTEMPT)

# ----------------------------------------------------------------------------
# Pins without access point
# ----------------------------------------------------------------------------

# The detailed router of an ECO can stop with DRT-1231 on a pin of a net
# that the edit did not touch. The nets of every pin named by the earlier
# attempts lose their wires and are routed again from their guides. The
# last attempt routes every signal net again.
set pins {}
foreach log $::env(ECO_FAILED_LOGS) {
  set stream [open $log]
  set text [read $stream]
  close $stream
  foreach {match name} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    lappend pins $name
  }
}
set pins [lsort -unique $pins]
if {$pins eq {}} {
  error "ECO reroute: no DRT-1231 in $::env(ECO_FAILED_LOGS)"
}

set net_names {}
foreach name $pins {
  set split [string last / $name]
  set inst_name [string range $name 0 [expr {$split - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "ECO reroute: no instance for pin $name"
  }
  set iterm [$inst findITerm [string range $name [expr {$split + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "ECO reroute: no net on pin $name"
  }
  lappend net_names [[$iterm getNet] getName]
  puts "ECO reroute: $name on [[$iterm getNet] getName]"
}

# Nets go by name, since handles sort in heap order
set nets [lmap name [lsort -unique $net_names] {$block findNet $name}]
if {$attempt >= $last_attempt} {
  set nets {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      lappend nets $net
    }
  }
  puts "ECO reroute: attempt $attempt, every signal net routed again"
} else {
  puts "ECO reroute: attempt $attempt, [llength $nets] nets routed again"
}
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set_propagated_clock [all_clocks]
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/eco_maze.log \
  -droute_end_iter 30 -verbose 1
global_connect
write_db $::env(RESULTS_DIR)/eco_4_route.odb
