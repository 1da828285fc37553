# ============================================================================
# unrouted_trunk.tcl : routed top with its south trunk unrouted
# ============================================================================

read_db $::env(TAP_SOURCE_DB)
set net [[ord::get_db_block] findNet htree_south_net]
if {$net eq "NULL" || [$net getWire] eq "NULL"} {
  error "htree_south_net has no wire to remove in $::env(TAP_SOURCE_DB)"
}
odb::dbWire_destroy [$net getWire]
write_db $::env(TAP_BAD_DB)
