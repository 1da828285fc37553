# ============================================================================
# tap_report.tcl : H-tree tap arrivals at one corner
# ============================================================================

# One corner a session, so that no view carries another corner's delays
set corner $::env(TAP_CORNER)
array set corner_tag {
  slow    SS
  typical TT
  fast    FF
}
set tag $corner_tag($corner)

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
foreach partition {vlsu_slice vlsu_center} {
  read_liberty $::env(BLOCK_DIR)/${partition}_$corner.lib
}

read_db $::env(TAP_DB)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/vlsu.sdc
read_spef [file rootname $::env(TAP_DB)].spef

source $::env(FLOW_DIR)/vlsu/clock_balance.tcl

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

set report [open $::env(TAP_REPORT) w]
puts $report [format "corner %s" $corner]
puts $report [format "%-10s %10s %10s %10s" tap pin_ps insertion_ps register_ps]

set arrivals {}
foreach name {u_slice0 u_slice1 u_slice2 u_slice3 u_center} {
  set master [[[[ord::get_db_block] findInst $name] getMaster] getName]
  set pin [get_property [get_pins $name/clk] arrival_max_rise]
  set insertion [partition_insertion $master $corner]
  set register [expr {$pin + $insertion}]
  lappend arrivals $register
  puts $report [format "%-10s %10.1f %10.1f %10.1f" $name $pin $insertion $register]
}
foreach side {upper lower} {
  set top($side) [tap_arrival $side]
  puts $report [format "%-10s %10s %10s %10.1f" top_$side - - $top($side)]
}

set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / 5.0}]
puts $report [format "spread of the five partition taps %.1f ps" $spread]
foreach side {upper lower} {
  puts $report [format "top %s registers against the partition mean %+.1f ps" $side \
    [expr {$top($side) - $mean}]]
}
close $report

set channel [open $::env(TAP_REPORT)]
puts [read $channel]
close $channel
