# ============================================================================
# move_one_cell.tcl : changed start database for the ECO start check
# ============================================================================

read_db $::env(ECO_GOOD_DB)

# First placed standard cell, by name, one site to the right
set block [ord::get_db_block]
set names [lsort [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE" || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  $inst getName
}]]
set inst [$block findInst [lindex $names 0]]
lassign [$inst getLocation] x y
set site_width [[[$inst getMaster] getSite] getWidth]
$inst setLocation [expr {$x + $site_width}] $y
puts "Moved [$inst getName] from $x to [expr {$x + $site_width}]"

write_db $::env(ECO_BAD_DB)
