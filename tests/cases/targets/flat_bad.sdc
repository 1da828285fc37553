# ============================================================================
# flat_bad.sdc : clock slew limit and uncertainties out of reach
# ============================================================================

# Read after the top SDC, so each slack and the clock slew fail.
set_clock_uncertainty -setup 5000 [get_clocks clk]
set_clock_uncertainty -hold  5000 [get_clocks clk]
set_max_transition 1 -clock_path [get_clocks clk]
