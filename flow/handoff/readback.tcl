# ============================================================================
# readback.tcl : timing of the top from the hand-off files
# ============================================================================

# Session kind (views, flat or sdc) and corner
set kind   $::env(READBACK_KIND)
set corner $::env(READBACK_CORNER)
set dir    $::env(HANDOFF_DIR)

# A path object lives only until the next search, so the slack is read at
# once.
proc worst_slack {delay} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    error "no constrained path for $delay"
  }
  return [get_property [lindex $paths 0] slack]
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Warning 1212 is muted because the ASAP7 files repeat it thousands of times.
suppress_msg 1212
set nldm $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {AO OA SIMPLE} {
    read_liberty $nldm/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
  }
  read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $nldm/fakeram7_256x32.lib

# ----------------------------------------------------------------------------
# SDC of every mode
# ----------------------------------------------------------------------------

if {$kind eq "sdc"} {
  set level $::env(READBACK_LEVEL)
  foreach partition {vlsu_slice vlsu_center} {
    if {$level eq "vlsu"} {
      read_liberty $dir/$partition/${partition}_$corner.lib
    }
  }
  read_verilog $dir/$level/$level.v
  link_design $level
  foreach mode {func shift} {
    read_sdc $dir/$level/${level}_$mode.sdc
    puts "READBACK sdc $level $mode clocks [llength [all_clocks]]\
      inputs [llength [all_inputs]] outputs [llength [all_outputs]]"
  }
  exit
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

if {$kind eq "views"} {
  foreach partition {vlsu_slice vlsu_center} {
    read_liberty $dir/$partition/${partition}_$corner.lib
  }
} else {
  read_verilog $dir/vlsu_slice/vlsu_slice.v
  read_verilog $dir/vlsu_center/vlsu_center.v
}
read_verilog $dir/vlsu/vlsu.v
link_design vlsu

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------

# Both loads take the hand-off SDC, whose port budgets count from one named
# register, so that only the partitions' form differs between them.
read_sdc $dir/vlsu/vlsu_func.sdc

# Parasitics go in after the SDC, because a load set after them is timed
# wrongly until they are read again. The SPEF files give "|" as divider,
# which the reader takes from each file, so their slashes stay part of the
# flat names, as in the netlists.
read_spef $dir/vlsu/vlsu_$corner.spef
if {$kind eq "flat"} {
  foreach path {u_slice0 u_slice1 u_slice2 u_slice3} {
    read_spef -path $path $dir/vlsu_slice/vlsu_slice_$corner.spef
  }
  read_spef -path u_center $dir/vlsu_center/vlsu_center_$corner.spef
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "no annotation report"
}

# Wireless classes of flat timing
source scripts/unannotated_drivers.tcl
set drivers [classify_unannotated $annotation]
dict for {class count} [dict get $drivers counts] {
  puts "READBACK unannotated $kind $corner $class $count"
}
foreach entry [dict get $drivers outside] {
  puts "FAIL unannotated driver [lindex $entry 0] of net [lindex $entry 1] is in no wireless class"
}
puts "READBACK unannotated $kind $corner outside [llength [dict get $drivers outside]]"

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

set setup [worst_slack max]
set hold  [worst_slack min]

puts "Setup, worst path"
report_checks -path_delay max -digits 1
puts "Hold, worst path"
report_checks -path_delay min -digits 1

puts [format "READBACK %s %s setup %.1f hold %.1f unannotated %d" \
  $kind $corner $setup $hold $unannotated]

# ----------------------------------------------------------------------------
# Clock tree path arcs
# ----------------------------------------------------------------------------

# Clock arrivals for flow/handoff/arcs_check.py, which compares the views'
# clock tree path arcs with them: each line gives the earliest early and the
# latest late arrival (ps) of the rising and the falling edge, as
# clock_arcs.tcl takes them for the arcs. "drive" is the arrival at the loads
# of the clk port's net, which holds the SDC's driving cell that the arcs
# leave out; views gives the arrival at each partition's clk pin, flat the
# arrivals at each partition's flip-flops, the top's own and all of them.
source [file join [file dirname [file normalize [info script]]] clock_arcs.tcl]

proc arcs_line {kind corner what name extremes} {
  puts [format "ARCS %s %s %s %s %d %.3f %.3f %.3f %.3f" $kind $corner $what $name \
    [dict get $extremes count] [dict get $extremes min_rise] [dict get $extremes min_fall] \
    [dict get $extremes max_rise] [dict get $extremes max_fall]]
}

set partitions {u_slice0 u_slice1 u_slice2 u_slice3 u_center}
arcs_line $kind $corner drive clk [clock_arcs::extremes [clock_arcs::clk_loads]]
if {$kind eq "views"} {
  foreach partition $partitions {
    arcs_line $kind $corner pin $partition [clock_arcs::extremes [get_pins $partition/clk]]
  }
  arcs_line $kind $corner registers top [clock_arcs::extremes [clock_arcs::own_registers]]
} else {
  set groups [dict create]
  foreach pin [clock_arcs::own_registers] {
    set owner top
    regexp {^(u_slice\d|u_center)/} [get_full_name $pin] -> owner
    dict lappend groups $owner $pin
  }
  set all {}
  foreach owner [concat $partitions top] {
    if {![dict exists $groups $owner]} {
      error "no flip-flop in $owner"
    }
    set extremes [clock_arcs::extremes [dict get $groups $owner]]
    arcs_line $kind $corner registers $owner $extremes
    set all [clock_arcs::merge $all $extremes]
  }
  arcs_line $kind $corner registers all $all
}
puts "ARCS $kind $corner done"
