# ============================================================================
# pins.tcl : vlsu_slice pin placement (R0 view)
# ============================================================================

source $::env(FLOW_DIR)/common/pins.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set die_ly [ord::dbu_to_microns [$die yMin]]
set die_ux [ord::dbu_to_microns [$die xMax]]
set die_uy [ord::dbu_to_microns [$die yMax]]

# ----------------------------------------------------------------------------
# Center ports, east edge from the inner (south) corner
# ----------------------------------------------------------------------------

# The order matches the center's group for this slice, so the crossing
# wires run straight in every orientation of the slice.
set center_pins [concat \
  [bus_bits route_launch 0 4] \
  [bus_bits route_lane_set 0 4] \
  [bus_bits route_bank_set 0 4] \
  route_last route_load]

for {set port 0} {$port < 4} {incr port} {
  lappend center_pins "fwd_lane_valid\[$port\]" "fwd_lane_write\[$port\]"
  lappend center_pins {*}[bus_bits fwd_lane_word [expr {9 * $port}] 9]
  lappend center_pins {*}[bus_bits fwd_lane_data [expr {32 * $port}] 32]
  lappend center_pins "fwd_bank_valid\[$port\]" "fwd_bank_write\[$port\]"
  lappend center_pins {*}[bus_bits fwd_bank_word [expr {9 * $port}] 9]
  lappend center_pins {*}[bus_bits fwd_bank_data [expr {32 * $port}] 32]
  lappend center_pins "ret_bank_valid\[$port\]"
  lappend center_pins {*}[bus_bits ret_bank_data [expr {32 * $port}] 32]
  lappend center_pins "ret_lane_valid\[$port\]"
  lappend center_pins {*}[bus_bits ret_lane_data [expr {32 * $port}] 32]
}

place_pin_group east [expr {$die_ly + 2.0}] 1 $center_pins

# ----------------------------------------------------------------------------
# North strip ports, east edge upward from mid-height
# ----------------------------------------------------------------------------

# The south slices are mirrored (MX, R180) and reach the north strip through
# the vertical channel beside the center, so these pins stay on the inner
# edge as well. The group runs up from 50 nm above mid-height, which keeps it
# near the middle of the edge in every orientation and wholly on the upper
# half that the floorplan check requires.
set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}

set north_pins [concat \
  spine_valid \
  [bus_bits spine_opcode 0 3] \
  [bus_bits spine_mask 0 4] \
  [bus_bits spine_base 0 32] \
  [bus_bits spine_stride 0 32] \
  [bus_bits spine_index 0 64] \
  [bus_bits spine_wdata 0 128] \
  [bus_bits bank_perf 0 4] \
  [bus_bits bank_num 0 16] \
  lane_valid \
  [bus_bits lane_fault 0 4] \
  [bus_bits lane_data 0 128] \
  rst_n \
  [bus_bits slice_id 0 2] \
  scan_en \
  [bus_bits scan_in 0 $chains] \
  [bus_bits scan_out 0 $chains]]

place_pin_group east [expr {($die_ly + $die_uy) / 2.0 + 0.05}] 1 [lreverse $north_pins]

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

# The partition's tap of the H-tree lies in the channels at its inner corner.
place_pin_group south [expr {$die_ux - 2.0}] -1 clk
