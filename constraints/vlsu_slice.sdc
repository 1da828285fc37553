# ============================================================================
# vlsu_slice.sdc : slice timing constraints
# ============================================================================

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

array set period {
  func  943
  shift 10000
}

create_clock -name clk -period $period($mode) [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# OCV derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM Liberty is characterized at the typical corner only, so the macro
# takes twice the library derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram7_256x32]

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

# The flow sets SCAN_ENABLE_FREE=1 to time and repair the shift paths at
# the functional period as well.
set scan_enable_free [expr {[info exists ::env(SCAN_ENABLE_FREE)] && $::env(SCAN_ENABLE_FREE)}]

if {$mode eq "func" && !$scan_enable_free} {
  # scan_en is low in functional operation. Holding it there keeps the SI
  # paths and the clock gates' test enable out of the func timing.
  set_case_analysis 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Port drive and load
# ----------------------------------------------------------------------------

# Timing views are written with SDC_WITHOUT_DRIVERS set, because
# write_timing_model adds the clock port's driver to every arc.
if {![info exists ::env(SDC_WITHOUT_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every driver of a slice input holds its output for 30 ps after its clock
# (the partners' -min -30), so hold is timed against that guarantee. Flat
# timing judges the crossings with the real arrivals.
set input_hold 30

# ----------------------------------------------------------------------------
# Top and north strip
# ----------------------------------------------------------------------------

set north_inputs [get_ports {rst_n slice_id* spine_*}]
set_input_delay {*}$outside -max 300 $north_inputs
set_input_delay {*}$outside -min $input_hold $north_inputs

set north_outputs [get_ports {bank_* lane_*}]
set_output_delay {*}$outside -max 450 $north_outputs
set_output_delay {*}$outside -min -30 $north_outputs

# ----------------------------------------------------------------------------
# Center
# ----------------------------------------------------------------------------

set center_inputs [get_ports {route_* fwd_bank_* ret_lane_*}]
set_input_delay {*}$outside -max 250 $center_inputs
set_input_delay {*}$outside -min $input_hold $center_inputs

set center_outputs [get_ports {fwd_lane_* ret_bank_*}]
set_output_delay {*}$outside -max 550 $center_outputs
set_output_delay {*}$outside -min -30 $center_outputs

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max 300 $scan_inputs
set_input_delay {*}$outside -min $input_hold $scan_inputs

set_output_delay {*}$outside -max 450 [get_ports scan_out*]
set_output_delay {*}$outside -min -30 [get_ports scan_out*]
