# ============================================================================
# shift_scan_held.sdc : shift mode with scan_en held
# ============================================================================

# Read after the top SDC in shift, where scan_en must stay a timed input.
set_case_analysis 0 [get_ports scan_en]
