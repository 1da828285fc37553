# ============================================================================
# scan_swap.tcl : swap flip-flops for SDFH scan flip-flops
# ============================================================================

# scan_replace crashes on ASAP7, so the swap is made on the database.

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# DFFHQNx<n> to SDFHx<n>, same Vt
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name  [$inst getName]
  set data  [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set out   [[$inst findITerm QN] getNet]
  if {$out eq "NULL"} {
    set out [odb::dbNet_create $block ${name}_qn]
  }

  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]

  # SI takes the flop's own QN until scan_stitch.tcl builds the chains
  [$flop findITerm D]   connect $data
  [$flop findITerm CLK] connect $clock
  [$flop findITerm QN]  connect $out
  [$flop findITerm SE]  connect $scan_enable
  [$flop findITerm SI]  connect $out
  incr swapped
}

# Flops without a scan twin
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master]} {
    error "[$inst getName] ($master) has no scan flip-flop"
  }
}

puts "Scan swap: $swapped flip-flops replaced by SDFH"
