# ============================================================================
# scan_stitch.tcl : stitch the top's own scan chains by location
# ============================================================================

# The top's own chains are the bits whose scan_out is still tied low. The
# others run straight to the partitions.
set block [ord::get_db_block]

# Port registers, fixed for global placement by port_registers.tcl
foreach group [$block getGroups] {
  if {[string match port_* [$group getName]]} {
    foreach inst [$group getInsts] {
      $inst setPlacementStatus PLACED
    }
  }
}

set own_chains {}
for {set bit 0} {[$block findBTerm "scan_out\[$bit\]"] ne "NULL"} {incr bit} {
  set net [[$block findBTerm "scan_out\[$bit\]"] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      lappend own_chains $bit
    }
  }
}
set chain_count [llength $own_chains]
if {$chain_count == 0} {
  error "No scan_out bit is tied low for the top's own chains"
}

# ----------------------------------------------------------------------------
# Flop order
# ----------------------------------------------------------------------------

# Flops are ordered by their future top tap (the side of the center's
# middle, see clock_balance.tcl), then by clock gate with the free flops
# first, then serpentine over 5.4 um bands, so that a scan link joins two
# flops on one branch of the tree. Bands across the whole die mixed every
# branch, and the scan links took 1,805 hold buffers in the scoreboard
# alone (run T13).
source $::env(FLOW_DIR)/vlsu/clock_balance.tcl
set band_height [ord::microns_to_dbu 5.4]
set port_clock [[$block findBTerm clk] getNet]
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  set group [expr {$clock eq $port_clock ? "" : [$clock getName]}]
  lassign [$inst getLocation] x y
  set band [expr {$y / $band_height}]
  set key [expr {$band % 2 ? -$x : $x}]
  lappend flops [list [top_side $inst] $group $band $key $inst]
}

# lsort is stable, so each sort keeps the order of the sorts before it
set flops [lsort -integer -index 3 $flops]
set flops [lsort -integer -index 2 $flops]
set flops [lsort -index 1 $flops]
set flops [lsort -decreasing -index 0 $flops]
set flop_count [llength $flops]
set chain_length [expr {($flop_count + $chain_count - 1) / $chain_count}]
if {$chain_length > 300} {
  error "$flop_count flops need chains of $chain_length, above 300"
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# Bands run from south to north, so each chain ends at its northern end,
# nearest its scan_out pin. That last QN to scan_out is a functional path.
set core [$block getCoreArea]

# The port buffers of the other outputs give the master
set port_buffer NULL
foreach iterm [[[$block findBTerm rsp_valid] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set port_buffer [[$iterm getInst] getMaster]
  }
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bit [lindex $own_chains $chain]
  set members {}
  foreach entry [lrange $flops [expr {$chain * $chain_length}] [expr {($chain + 1) * $chain_length - 1}]] {
    lappend members [lindex $entry 4]
  }

  # A chain never ends on a synchronizer's first stage
  if {[llength $members] > 1 && [string match *sync*stage1* [[lindex $members end] getName]]} {
    set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
  }

  # The chain starts behind the port buffer, if port buffering gave one
  set port [$block findBTerm "scan_in\[$bit\]"]
  set previous [$port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$bit"]
    $port connect $previous
  }
  set loads [$previous getITerms]
  if {[llength $loads] == 1} {
    set port_buffer_in [[lindex $loads 0] getInst]
    if {[string match BUF* [[$port_buffer_in getMaster] getName]]} {
      set previous [[$port_buffer_in findITerm Y] getNet]
    }
  }
  foreach flop $members {
    set scan_pin [$flop findITerm SI]
    $scan_pin disconnect
    $scan_pin connect $previous
    set previous [[$flop findITerm QN] getNet]
  }

  # scan_out was tied low, so port buffering passed it over. It gets its
  # buffer here, next to the pin, and the chain's last output drives it.
  set port [$block findBTerm "scan_out\[$bit\]"]
  set tie_net [$port getNet]
  $port disconnect
  set port_net [odb::dbNet_create $block "scan_out_port_$bit"]
  $port connect $port_net
  set buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$bit"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
  $buffer setLocation [[$port getBBox] xMin] [expr {[$core yMax] - [$port_buffer getHeight]}]
  $buffer setPlacementStatus PLACED

  # Drop the tie cell once nothing else uses it
  set loads [$tie_net getITerms]
  if {[llength $loads] == 1 && [llength [$tie_net getBTerms]] == 0} {
    set tie [[lindex $loads 0] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }

  puts "Scan chain $bit: [llength $members] flops"
}

global_connect
