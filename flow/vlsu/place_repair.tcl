# ============================================================================
# place_repair.tcl : scan enable buffering and setup repair after legalization
# ============================================================================

# The flow's port buffering skips an input under case analysis, and
# sign-off wants a buffer between every switching port and its logic (run
# T11), so scan_en gets its own, beside the pin.
set scan_en_pin [[ord::get_db_block] findBTerm scan_en]
set pin_box [[lindex [$scan_en_pin getBPins] 0] getBBox]
set scan_en_buffer [insert_buffer -net [get_nets [[$scan_en_pin getNet] getName]] -buffer_cell BUFx4f_ASAP7_75t_L \
  -buffer_name scan_en_port_buffer \
  -location [list [ord::dbu_to_microns [$pin_box xMin]] [expr {[ord::dbu_to_microns [$pin_box yMin]] - 2.0}]]]

# The enable's tree starts with a delay line of its own. Sign-off found
# -31 ps of hold in shift from scan_en to the channel registers' scan
# enables (run T14), and the flow's repair never saw it, since the top's
# flow holds the enable at 0. Six BUFx2 give about 65 ps at FF and 130 ps
# at SS, against a 10 ns shift period, and the enable is constant in func.
for {set stage 0} {$stage < 6} {incr stage} {
  set scan_en_net [[[sta::sta_to_db_inst $scan_en_buffer] findITerm Y] getNet]
  set scan_en_buffer [insert_buffer -net [get_nets [$scan_en_net getName]] -buffer_cell BUFx2_ASAP7_75t_R \
    -buffer_name scan_en_delay \
    -location [list [ord::dbu_to_microns [$pin_box xMin]] [expr {[ord::dbu_to_microns [$pin_box yMin]] - 3.0 - $stage}]]]
}

# scan_en is held at 0 by case analysis in the top flow, which keeps repair
# off the net and left its 3,638 loads on one net (GRT-0228 in global
# routing). The case is lifted while repair_design builds its buffer tree.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)

# Buffers that repair drops over a partition are legalized up to a slice's
# half width away, which costs the long north-south nets their slack. One
# more repair on the legal placement wins it back.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
check_placement -verbose
global_connect
estimate_parasitics -placement
puts "scan_en port net loads: [llength [[[[ord::get_db_block] findBTerm scan_en] getNet] getITerms]]"
report_tns
report_wns
