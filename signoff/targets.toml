# ============================================================================
# targets.toml : limits of the own physical and clock checks
# ============================================================================

# Outline utilization
slice_utilization_pct     = 53.0
center_utilization_pct    = 50.0
utilization_tolerance_pct = 2.0

# Floorplan
channel_width_um = 12.0

# Clock tree, flat across the levels
insertion_delay_ps = 600.0
clock_skew_ps      = 100.0
tap_spread_ps      = 12.0

# Cell mix, per level
hold_buffer_area_pct = 10.0
slvt_cell_pct        = 35.0

# Scan
scan_chain_flops = 300
