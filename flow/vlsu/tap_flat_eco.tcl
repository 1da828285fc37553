# ============================================================================
# tap_flat_eco.tcl : west slice taps to RVT after flat timing
# ============================================================================

# Flat timing of T19 put the five partitions' register arrivals 12.5 ps
# apart at SS (10.8 ps at FF), against 12 ps, with the west slices earliest
# and the center latest at SS. The tap ECOs balance each partition as its
# clock pin's arrival plus the block's mean insertion, which leaves out the
# pin's slew, and the route ECO gave the east slices' taps BUFx4f, whose
# slower edge lengthens those slices' own trees by about 4 ps at SS in flat
# timing. The west taps therefore move from LVT to RVT on their own
# footprint. In flat timing that delays the west slices by 11.9 ps at SS
# and 3.6 ps at FF, and the spread becomes 8.1 ps at SS and 10.8 ps at FF.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)

set block [ord::get_db_block]
foreach name {htree_tap_u_slice0 htree_tap_u_slice2} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "Tap flat ECO: no instance $name"
  }
  set master [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_L $master]} {
    error "Tap flat ECO: $name is $master, not the LVT cell that flat timing was run on"
  }
  set slower [[ord::get_db] findMaster [string range $master 0 end-1]R]
  $inst swapMaster $slower
  puts "Tap flat ECO: $name $master to [$slower getName]"
}
report_worst_slack -max -digits 1

# Setup
# The later west slices leave less time to their outputs. Sign-off put
# scan_out[46] from u_slice2 4.6 ps late at SS after the swap alone, on
# three LVT buffers, which the setup ECO leaves. Cells on paths under the
# margin here move one threshold down, RVT to LVT and LVT to SLVT.
set margin 8.0
set swapped 0
for {set pass 1} {$pass <= 5} {incr pass} {
  set paths [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
    -slack_max $margin]
  set before $swapped
  foreach path $paths {
    foreach pin [[$path path] pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || [$iterm isOutputSignal] == 0} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [string match htree_* [$inst getName]]} {
        continue
      }
      set name [[$inst getMaster] getName]
      set faster NULL
      if {[string match *_ASAP7_75t_R $name]} {
        set faster [[ord::get_db] findMaster [string range $name 0 end-1]L]
      } elseif {[string match *_ASAP7_75t_L $name]} {
        set faster [[ord::get_db] findMaster [string range $name 0 end-1]SL]
      }
      if {$faster ne "NULL"} {
        $inst swapMaster $faster
        incr swapped
      }
    }
  }
  puts "Tap flat ECO setup pass $pass: [llength $paths] endpoints under $margin ps, [expr {$swapped - $before}] swaps"
  if {$swapped == $before} {
    break
  }
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Wires and vias stay, so only the GDS is written again
write_db $::env(RESULTS_DIR)/6_final.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
