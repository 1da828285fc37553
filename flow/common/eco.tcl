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

# Slew
# The drivers of pins over their slew limit at any loaded corner move one
# threshold down (RVT to LVT, LVT to SLVT), again on their own footprint.
# The center's scan enable tree left 21 SE pins at up to 0.345 ns against
# 0.32 ns at sign-off (run C8).
set faster_vt {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL}
set strengthened 0
for {set pass 1} {$pass <= 3} {incr pass} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set drivers [dict create]
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
      dict set drivers [sta::sta_to_db_inst [get_cells -of_objects $driver]] 1
    }
  }
  if {[dict size $drivers] == 0} {
    break
  }
  set before $strengthened
  foreach inst [dict keys $drivers] {
    set name [[$inst getMaster] getName]
    foreach {from to} $faster_vt {
      if {[string match *$from $name]} {
        set faster [[ord::get_db] findMaster [string range $name 0 end-[string length $from]]$to]
        if {$faster ne "NULL"} {
          $inst swapMaster $faster
          incr strengthened
        }
        break
      }
    }
  }
  puts "ECO slew pass $pass: [dict size $drivers] drivers of pins over the limit, [expr {$strengthened - $before}] swaps"
  if {$strengthened == $before} {
    break
  }
}
puts "ECO: $strengthened slew drivers moved one threshold down"
report_check_types -max_slew -violators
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
