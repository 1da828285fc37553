# ============================================================================
# scan_stitch.tcl : stitch scan chains by placement location
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
if {$chain_count == 0} {
  error "No scan_in port"
}

# ----------------------------------------------------------------------------
# Flop order
# ----------------------------------------------------------------------------

# Serpentine over 5.4 um bands, so that each cut of the list is one compact
# region of the partition. Flops behind one clock gate stay together, because
# the tree builder balances gated against free branches only to about 40 ps,
# and a scan link across that skew needs three hold buffers.
set band_height [ord::microns_to_dbu 5.4]

proc serpentine {x y} {
  upvar band_height band_height
  set band [expr {$y / $band_height}]
  list $band [expr {$band % 2 ? -$x : $x}]
}

set groups [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set group [expr {$clock_net eq "NULL" ? "" : [$clock_net getName]}]
  lassign [$inst getLocation] x y
  dict lappend groups $group [list {*}[serpentine $x $y] $x $y $inst]
}

# The free clock's flops first, then the gated groups by their centres
set free_group {}
set gated {}
dict for {group members} $groups {
  if {$free_group eq {} || [llength $members] > [llength [dict get $groups $free_group]]} {
    set free_group $group
  }
}
dict for {group members} $groups {
  if {$group eq $free_group} {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach member $members {
    incr sum_x [lindex $member 2]
    incr sum_y [lindex $member 3]
  }
  set count [llength $members]
  lappend gated [list {*}[serpentine [expr {$sum_x / $count}] [expr {$sum_y / $count}]] $group]
}
set gated [lsort -integer -index 1 $gated]
set gated [lsort -integer -index 0 $gated]

set flops {}
foreach group [list $free_group {*}[lmap entry $gated {lindex $entry 2}]] {
  set members [lsort -integer -index 1 [dict get $groups $group]]
  foreach member [lsort -integer -index 0 $members] {
    lappend flops [list 0 0 [lindex $member 4]]
  }
}
puts "Scan order: [llength $flops] flops in [dict size $groups] clock groups"

set flop_count [llength $flops]
set chain_length [expr {($flop_count + $chain_count - 1) / $chain_count}]
if {$chain_length > 300} {
  error "$flop_count flops need chains of $chain_length, above 300"
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# A buffer next to a scan port, on a new net towards the chain
set buffer_master [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)]

proc port_buffer {block master port direction} {
  set name [string map {[ _ ] {}} [$port getName]]
  set buffer [odb::dbInst_create $block $master scan_port_buffer_$name]
  set inner [odb::dbNet_create $block scan_port_net_$name]
  set outer [$port getNet]
  if {$outer eq "NULL"} {
    set outer [odb::dbNet_create $block [$port getName]]
    $port connect $outer
  }
  if {$direction eq "input"} {
    [$buffer findITerm A] connect $outer
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $outer
  }
  set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  return $inner
}

proc output_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $chain_length}]
  set last  [expr {min($first + $chain_length, $flop_count) - 1}]
  set members {}
  foreach entry [lrange $flops $first $last] {
    lappend members [lindex $entry 2]
  }

  # A chain never ends on a synchronizer's first stage, whose output would
  # then reach scan_out without a second flop.
  if {[llength $members] > 1 && [string match *sync*stage1* [[lindex $members end] getName]]} {
    set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
  }

  set previous [port_buffer $block $buffer_master [$block findBTerm "scan_in\[$chain\]"] input]
  foreach flop $members {
    set scan_pin [$flop findITerm SI]
    $scan_pin disconnect
    $scan_pin connect $previous
    set previous [[$flop findITerm QN] getNet]
  }

  # scan_out is tied low until now. The tie cell goes once nothing else
  # uses it, and a port buffer joins the last flop to the pin.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$port getNet]
  if {$tie_net ne "NULL"} {
    $port disconnect
    set driver [output_driver $tie_net]
    if {$driver ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $tie_net
    }
  }
  set tail [port_buffer $block $buffer_master $port output]
  foreach iterm [$tail getITerms] {
    $iterm disconnect
    $iterm connect $previous
  }
  odb::dbNet_destroy $tail

  puts "Scan chain $chain: [llength $members] flops"
}

# Port and scan buffer supplies
global_connect
