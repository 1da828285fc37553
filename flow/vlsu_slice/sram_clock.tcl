# ============================================================================
# sram_clock.tcl : clock buffer between each SRAM gate and its macro
# ============================================================================

# An ICGx1 driving the macro's 25 fF clock pin reached 0.46 ns of slew at SS
# (run S12), and the tree builder delayed every other branch to match that
# slow gate, which added about 95 ps to the slice's insertion. The tree
# builder skips single-sink nets, so the buffer goes in before it runs.
set sram_clock_buffer BUFx4f_ASAP7_75t_L

set count 0
foreach pin [get_pins -hierarchical */u_ram/clk] {
  set net [get_nets -of_objects $pin]
  insert_buffer -net $net -buffer_cell $sram_clock_buffer -buffer_name clock_buffer
  incr count
}
if {$count != 8} {
  error "Expected 8 SRAM clock pins in the slice, found $count"
}

detailed_placement
puts "SRAM clock buffers: $count"
