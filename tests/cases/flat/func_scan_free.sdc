# ============================================================================
# func_scan_free.sdc : func mode without its scan hold
# ============================================================================

# Read after the top SDC in func. scan_en is left free, as when the hold
# on the port does not reach the partitions' scan enables.
unset_case_analysis [get_ports scan_en]

# One port budget counts from a slice register instead of a top register
foreach pin [all_registers -clock_pins] {
  if {[string match u_slice0/* [get_full_name $pin]]} {
    set slice_register $pin
    break
  }
}
set_output_delay 0 -clock clk -reference_pin $slice_register -add_delay [get_ports req_ready]
