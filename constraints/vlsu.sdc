# ============================================================================
# vlsu.sdc : top-level timing constraints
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
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ----------------------------------------------------------------------------
# Request channel
# ----------------------------------------------------------------------------

set request_inputs [get_ports {req_valid req_opcode* req_base* req_stride* req_index* req_wdata* req_mask*}]
set_input_delay {*}$outside -max 380 $request_inputs
set_input_delay {*}$outside -min 0   $request_inputs

set_output_delay {*}$outside -max 470 [get_ports req_ready]
set_output_delay {*}$outside -min 0   [get_ports req_ready]

# ----------------------------------------------------------------------------
# Response channel
# ----------------------------------------------------------------------------

set_output_delay {*}$outside -max 425 [get_ports rsp_*]
set_output_delay {*}$outside -min 0   [get_ports rsp_*]

# ----------------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------------

# rst_n is asynchronous and reaches only the first synchronizer stage, so
# the bound keeps that wire within half a period. It counts from the clock's
# source, because against the mean register arrival it would also take in
# the insertion delay.
set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay 470 -ignore_clock_latency -from [get_ports rst_n]

# The synchronizer resolves the release edge, so the first stage has no hold
# relation to the pin.
set_false_path -hold -from [get_ports rst_n]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max 380 $scan_inputs
set_input_delay {*}$outside -min 0   $scan_inputs

set_output_delay {*}$outside -max 425 [get_ports scan_out*]
set_output_delay {*}$outside -min 0   [get_ports scan_out*]
