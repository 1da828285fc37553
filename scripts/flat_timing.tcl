# ============================================================================
# flat_timing.tcl : flat timing and clock tree across all levels
# ============================================================================

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set corner [setting CORNER slow]
set mode   [setting MODE func]
set run    ${corner}_${mode}
set output [setting FLAT_OUT build/own/flat]
file mkdir $output
set report_file $output/$run.rpt

set tag [string map {slow SS fast FF} $corner]

set results   build/flow/%s/results/asap7/%s/base
set extracted build/signoff/%s/parasitics/$tag.spef
set netlist(vlsu)        [setting FLAT_TOP_NETLIST    [format $results/6_final.v vlsu vlsu]]
set netlist(vlsu_slice)  [setting FLAT_SLICE_NETLIST  [format $results/6_final.v vlsu_slice vlsu_slice]]
set netlist(vlsu_center) [setting FLAT_CENTER_NETLIST [format $results/6_final.v vlsu_center vlsu_center]]
set spef(vlsu)           [setting FLAT_TOP_SPEF       [format $extracted vlsu]]
set spef(vlsu_slice)     [setting FLAT_SLICE_SPEF     [format $extracted vlsu_slice]]
set spef(vlsu_center)    [setting FLAT_CENTER_SPEF    [format $extracted vlsu_center]]
set sdc_files [concat constraints/vlsu.sdc [setting FLAT_EXTRA_SDC ""]]
set limits    [setting FLAT_LIMITS signoff/targets.toml]

set partitions {u_slice0 u_slice1 u_slice2 u_slice3 u_center}

# ----------------------------------------------------------------------------
# Report lines
# ----------------------------------------------------------------------------

set failures 0
set report [open $report_file w]

proc note {text} {
  global report
  puts $report $text
  puts "flat $::run: $text"
}

proc verdict {passed name figure limit} {
  global failures report run
  if {!$passed} {
    incr failures
  }
  set line [format "%-4s %-40s %14s %14s" [expr {$passed ? "PASS" : "FAIL"}] flat.$run.$name $figure $limit]
  puts $line
  puts $report $line
}

proc figure_only {name figure} {
  global report run
  set line [format "%-4s %-40s %14s %14s" INFO flat.$run.$name $figure -]
  puts $line
  puts $report $line
}

proc unable {name reason} {
  global failures report run
  incr failures
  set line [format "%-4s %-40s %s" FAIL flat.$run.$name $reason]
  puts $line
  puts $report $line
}

proc finish {} {
  global failures report run
  set line "flat $run: [expr {$failures ? "FAILED ($failures)" : "passed"}]"
  puts $line
  puts $report $line
  close $report
  exit [expr {$failures ? 1 : 0}]
}

# Timer reports appended
proc report_into {args} {
  global report report_file
  close $report
  {*}$args >> $report_file
  set report [open $report_file a]
}

proc section {title} {
  global report
  puts $report ""
  puts $report [string repeat = 78]
  puts $report $title
  puts $report [string repeat = 78]
}

if {$corner ni {slow fast} || $mode ni {func shift}} {
  unable setup "CORNER must be slow or fast and MODE func or shift"
  finish
}

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

array set limit {}
if {[catch {open $limits} handle]} {
  unable limits "cannot read $limits"
  finish
}
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*([a-z_]+)\s*=\s*([-+0-9.eE]+)\s*(#.*)?$} $line -> key value]} {
    set limit($key) $value
  }
}
close $handle
foreach key {insertion_delay_ps clock_skew_ps tap_spread_ps} {
  if {![info exists limit($key)]} {
    unable limits "$key missing from $limits"
    finish
  }
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The SRAM has only a typical view, derated below as in the slice SDC.
# Warning 1212 is muted because the ASAP7 files repeat it thousands of times.
suppress_msg 1212
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {AO OA SIMPLE} {
    read_liberty $nldm/asap7sc7p5t_${group}_${vt}_${tag}_nldm_211120.lib.gz
  }
  read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
  read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
read_liberty $nldm/fakeram7_256x32.lib

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------

foreach level {vlsu_slice vlsu_center vlsu} {
  if {![file exists $netlist($level)]} {
    unable netlist "no netlist $netlist($level)"
    finish
  }
  read_verilog $netlist($level)
}
link_design vlsu

section "Flat timing, corner $corner, mode $mode"
foreach level {vlsu vlsu_slice vlsu_center} {
  puts $report "netlist $level $netlist($level)"
}

# Parasitics go in ahead of the SDC, as in sign-off, so that the mean
# register arrival that the SDC measures for the port budgets includes the
# wires, and the SDC sets its loads before that measure. Each SPEF is read
# once only, because a second read with -path doubled the wire capacitance of
# some partition nets (u_center/u_level16/_02683_, 10.9 to 21.9 fF).
set missing {}
foreach {level path} {vlsu {} vlsu_slice u_slice0 vlsu_slice u_slice1
                      vlsu_slice u_slice2 vlsu_slice u_slice3 vlsu_center u_center} {
  if {![file exists $spef($level)]} {
    if {$level ni $missing} {
      unable parasitics "no SPEF $spef($level)"
      lappend missing $level
    }
    continue
  }
  if {$path eq ""} {
    read_spef $spef($level)
  } else {
    read_spef -path $path $spef($level)
  }
  puts $report "spef    [expr {$path eq "" ? "vlsu" : $path}] $spef($level)"
}
if {[llength $missing] > 0} {
  finish
}

# ----------------------------------------------------------------------------
# Unannotated drivers
# ----------------------------------------------------------------------------

source scripts/unannotated_drivers.tcl

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
puts -nonewline $report $annotation
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  unable unannotated_drivers "no driver counts in the annotation report"
  finish
}
if {[catch {classify_unannotated $annotation} drivers]} {
  unable unannotated_drivers $drivers
  finish
}

puts $report [format "%-20s %8s %8s %8s %8s %8s %8s" class vlsu {*}$partitions]
foreach {class pattern state reason} $wireless_classes {
  set counts {}
  foreach owner [concat vlsu $partitions] {
    set key $class,$owner
    lappend counts [expr {[dict exists $drivers owners $key] ? [dict get $drivers owners $key] : 0}]
  }
  puts $report [format "%-20s %8d %8d %8d %8d %8d %8d" $class {*}$counts]
}
foreach {class pattern state reason} $wireless_classes {
  puts $report "$class: $reason"
}
figure_only unannotated_drivers $unannotated
figure_only partially_unannotated_drivers $partial
foreach {class pattern state reason} $wireless_classes {
  figure_only unannotated.$class [dict get $drivers counts $class]
}
set outside [dict get $drivers outside]
foreach entry $outside {
  note "unannotated driver [lindex $entry 0] of net [lindex $entry 1] is in no wireless class"
}
verdict [expr {[llength $outside] == 0}] unannotated_outside_classes [llength $outside] 0

# ----------------------------------------------------------------------------
# Mode constraints
# ----------------------------------------------------------------------------

# The session takes the variables that sign-off sets for a mode and corner.
# The flow's switches are cleared, since SCAN_ENABLE_FREE drops the func
# hold on scan_en and SDC_WITHOUT_DRIVERS the port drivers.
foreach {name value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER $tag SIGNOFF_ROLE $corner] {
  set ::$name $value
  set ::env($name) $value
}
unset -nocomplain ::env(SCAN_ENABLE_FREE) ::env(SDC_WITHOUT_DRIVERS)
set ::clock_tree_built 1

# Top port budgets count from the mean arrival at the top's own registers,
# because sign-off times the partitions as views. Their clock roots stay
# disabled while the SDC measures, so that mean leaves them out.
set roots {}
foreach partition $partitions {
  foreach pin [get_pins -of_objects [get_nets $partition/clk] -filter "direction == input"] {
    lappend roots [get_cells -of_objects $pin]
  }
}
if {[llength $roots] == 0} {
  unable port_reference_in_partitions "no clock root in the partitions"
  finish
}
set_disable_timing $roots
foreach file $sdc_files {
  read_sdc $file
}
unset_disable_timing $roots

# Library derates of the partition SDCs (the SRAM's typical-only view),
# which the partitions' views carry into sign-off at the top
foreach file {constraints/vlsu_slice.sdc constraints/vlsu_center.sdc} {
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*set_timing_derate\s.*\[get_lib_cells\s} $line]} {
      eval $line
      puts $report "derate  [string trim $line]"
    }
  }
  close $handle
}

# Analysis settings of sign-off
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

set effective_sdc $output/$run.sdc
write_sdc -no_timestamp -digits 6 $effective_sdc
puts $report "constraints as read: $effective_sdc"

# Port budget reference
set references {}
set handle [open $effective_sdc]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^set_(?:input|output)_delay .*-reference_pin \[get_pins (?:\{([^\}]+)\}|([^\s\]]+))\]} $line -> braced plain]} {
    dict set references "$braced$plain" 1
  }
}
close $handle
set inside 0
foreach pin [dict keys $references] {
  puts $report "port budget reference $pin"
  foreach partition $partitions {
    if {[string match $partition/* $pin]} {
      incr inside
    }
  }
}
if {[dict size $references] == 0} {
  unable port_reference_in_partitions "no port delay with a reference register"
} else {
  verdict [expr {$inside == 0}] port_reference_in_partitions $inside 0
}

# Scan enables, held at 0 in func and free in shift
array set enables {}
set enable_pins [get_pins -hierarchical */SE -filter "direction == input"]
foreach pin $enable_pins {
  set owner vlsu
  regexp {^(u_slice\d|u_center)/} [get_full_name $pin] -> owner
  set value [sta::pin_sim_logic_value $pin]
  if {$value ni {0 1}} {
    set value free
  }
  incr enables($owner,$value)
}
set wanted [expr {$mode eq "func" ? "0" : "free"}]
set astray 0
puts $report [format "%-10s %8s %8s %8s" scan_enable held_0 held_1 free]
foreach owner [concat vlsu $partitions] {
  set counts {}
  foreach value {0 1 free} {
    if {![info exists enables($owner,$value)]} {
      set enables($owner,$value) 0
    }
    lappend counts $enables($owner,$value)
    if {$value ne $wanted} {
      incr astray $enables($owner,$value)
    }
  }
  puts $report [format "%-10s %8d %8d %8d" $owner {*}$counts]
}
if {[llength $enable_pins] == 0} {
  unable scan_enable_off_mode_pins "no SE pin"
} else {
  figure_only scan_enable_pins [llength $enable_pins]
  verdict [expr {$astray == 0}] scan_enable_off_mode_pins $astray 0
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

# A path object lives only until the next search, so the slack is read at
# once.
proc worst_slack {delay args} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack {*}$args]
  if {[llength $paths] == 0} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

set setup_slack [worst_slack max]
set hold_slack  [worst_slack min]
if {$setup_slack eq "" || $hold_slack eq ""} {
  unable slack "no constrained path"
  finish
}
set setup_tns   [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_tns    [sta::time_sta_ui [sta::total_negative_slack_cmd min]]

verdict [expr {$setup_slack >= 0}] setup_slack_ps [format %.1f $setup_slack] 0
verdict [expr {$hold_slack >= 0}]  hold_slack_ps  [format %.1f $hold_slack] 0
figure_only setup_tns_ps [format %.1f $setup_tns]
figure_only hold_tns_ps  [format %.1f $hold_tns]

section "Setup, 10 worst paths"
report_into report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1

section "Hold, 10 worst paths"
report_into report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1

# ----------------------------------------------------------------------------
# Crossings between slices and center
# ----------------------------------------------------------------------------

# Hold between partitions rests on the 30 ps output hold budget and the
# tap spread, which no partition run sees, so these paths are listed apart.
set into_center [get_pins {u_center/fwd_lane_* u_center/ret_bank_*}]
set into_slices [get_pins {u_slice*/route_* u_slice*/fwd_bank_* u_slice*/ret_lane_*}]

foreach {name pins} [list slice_to_center $into_center center_to_slice $into_slices] {
  if {[llength $pins] == 0} {
    unable ${name}_hold "no partition pins"
    continue
  }
  set slack [worst_slack min -through $pins]
  if {$slack eq ""} {
    unable ${name}_hold "no timed path"
    continue
  }
  verdict [expr {$slack >= 0}] ${name}_hold_ps [format %.1f $slack] 0
  set crossing_hold($name) $slack
  section "Hold, $name, 10 worst paths"
  report_into report_checks -path_delay min -through $pins -group_path_count 10 -digits 1
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Late arrivals of the rising clock at every flip-flop, taken in the
# functional mode only because the tree is the same in shift.
if {$mode eq "func"} {
  set flops 0
  array set arrivals {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![regexp {DF} [get_property $cell ref_name]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    set name [get_full_name $pin]
    set owner vlsu
    foreach partition $partitions {
      if {[string match $partition/* $name]} {
        set owner $partition
      }
    }
    lappend arrivals($owner) $arrival
    lappend arrivals(all) $arrival
    incr flops
  }
  if {$flops == 0} {
    unable clock_tree "no flip-flop clock pins"
    finish
  }

  set latest   [tcl::mathfunc::max {*}$arrivals(all)]
  set earliest [tcl::mathfunc::min {*}$arrivals(all)]
  verdict [expr {$latest <= $limit(insertion_delay_ps)}] insertion_delay_ps \
    [format %.1f $latest] [format %.1f $limit(insertion_delay_ps)]
  verdict [expr {$latest - $earliest <= $limit(clock_skew_ps)}] clock_skew_ps \
    [format %.1f [expr {$latest - $earliest}]] [format %.1f $limit(clock_skew_ps)]

  # The tap is taken at the cells that the partition's clock port drives,
  # because a port inside the hierarchy is no timing node. The center tap is
  # delayed on purpose to match the slices' deeper trees, so the limit
  # applies to the partition's mean flop arrival and the bare tap spread is
  # only reported.
  section "Partition taps"
  puts $report [format "%-10s %8s %10s %10s %10s" partition flops tap_ps insert_ps balanced_ps]
  set taps {}
  set balanced {}
  foreach partition $partitions {
    set loads [get_pins -of_objects [get_nets $partition/clk] -filter "direction == input"]
    if {[llength $loads] == 0 || ![info exists arrivals($partition)]} {
      unable tap_spread "no clock loads or flops in $partition"
      continue
    }
    set sum 0.0
    foreach load $loads {
      set sum [expr {$sum + [get_property $load arrival_max_rise]}]
    }
    set tap [expr {$sum / [llength $loads]}]
    set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$arrivals($partition)]] \
      / [llength $arrivals($partition)]}]
    lappend taps $tap
    lappend balanced $mean
    puts $report [format "%-10s %8d %10.1f %10.1f %10.1f" $partition \
      [llength $arrivals($partition)] $tap [expr {$mean - $tap}] $mean]
  }
  if {[info exists arrivals(vlsu)]} {
    set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$arrivals(vlsu)]] / [llength $arrivals(vlsu)]}]
    puts $report [format "%-10s %8d %10s %10s %10.1f" top [llength $arrivals(vlsu)] - - $mean]
  }
  if {[llength $taps] == [llength $partitions]} {
    set raw    [expr {[tcl::mathfunc::max {*}$taps] - [tcl::mathfunc::min {*}$taps]}]
    set spread [expr {[tcl::mathfunc::max {*}$balanced] - [tcl::mathfunc::min {*}$balanced]}]
    figure_only raw_tap_spread_ps [format %.1f $raw]
    verdict [expr {$spread <= $limit(tap_spread_ps)}] tap_spread_ps \
      [format %.1f $spread] [format %.1f $limit(tap_spread_ps)]
  }
}

# ----------------------------------------------------------------------------
# Clock slew
# ----------------------------------------------------------------------------

# The limit is the smallest set_max_transition -clock_path in any SDC of
# the project, measured here on the flat tree.
set slew_limit ""
foreach file [lsort -unique [concat [glob -nocomplain constraints/*.sdc] $sdc_files]] {
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*set_max_transition\s} $line] && [regexp -- {-clock_path} $line]
        && [regexp {\s(\d+(?:\.\d+)?)\s} "$line " -> value]} {
      if {$slew_limit eq "" || $value < $slew_limit} {
        set slew_limit $value
      }
    }
  }
  close $handle
}

if {$slew_limit eq ""} {
  puts "N/A clock slew: no clock-path slew limit in the SDC"
  puts $report "N/A clock slew: no clock-path slew limit in the SDC"
} else {
  set worst 0.0
  set worst_pin ""
  foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  note "slowest clock edge at $worst_pin"
  verdict [expr {$worst <= $slew_limit}] clock_slew_ps [format %.1f $worst] [format %.1f $slew_limit]
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set summary [format "flat %-11s setup %8.1f ps  tns %10.1f ps  hold %8.1f ps  tns %10.1f ps" \
  $run $setup_slack $setup_tns $hold_slack $hold_tns]
foreach name {slice_to_center center_to_slice} {
  if {[info exists crossing_hold($name)]} {
    append summary [format "  %s hold %.1f ps" [string map {_to_ >} $name] $crossing_hold($name)]
  }
}
puts $summary
set handle [open $output/summary.txt a]
puts $handle $summary
close $handle
finish
