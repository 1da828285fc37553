# ============================================================================
# slice_edit.tcl : signed-index netlist edit on the routed slice
# ============================================================================

package require json

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_0_start.odb eco_0_start.sdc

set block [ord::get_db_block]
set stream [open $::env(ECO_EDIT)]
set edit [json::json2dict [read $stream]]
close $stream

# The database keeps the brackets of escaped Verilog names escaped
proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [escaped $name]]
  }
  if {$inst eq "NULL"} {
    error "ECO edit: no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [escaped $name]]
  }
  return $net
}

proc find_or_make_net {name} {
  set net [find_net $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
  }
  return $net
}

set cells_before [llength [$block getInsts]]

# ----------------------------------------------------------------------------
# New cells
# ----------------------------------------------------------------------------

# Each new cell starts at the mean of the placed cells it connects to, and
# the placement step then moves it to the nearest free sites.
set unit [dict get $edit unit]
set created {}
foreach cell [dict get $edit added] {
  set master [[ord::get_db] findMaster [dict get $cell master]]
  if {$master eq "NULL"} {
    error "ECO edit: no master [dict get $cell master]"
  }
  set inst [odb::dbInst_create $block $master $unit/[dict get $cell name]]
  dict for {pin net_name} [dict get $cell pins] {
    if {[string match eco_net_* $net_name]} {
      set net_name $unit/$net_name
    } elseif {[find_net $net_name] eq "NULL"} {
      error "ECO edit: no net $net_name for [dict get $cell name]/$pin"
    }
    [$inst findITerm $pin] connect [find_or_make_net $net_name]
  }
  lappend created $inst
}

# ----------------------------------------------------------------------------
# Changed registers
# ----------------------------------------------------------------------------

foreach item [dict get $edit reconnect] {
  set iterm [[find_inst [dict get $item register]] findITerm [dict get $item pin]]
  set net_name [dict get $item net]
  if {[string match eco_net_* $net_name]} {
    set net_name $unit/$net_name
  }
  if {[$iterm getNet] ne [find_net [dict get $item old_net]]} {
    error "ECO edit: [dict get $item register] D is on [[$iterm getNet] getName], not [dict get $item old_net]"
  }
  $iterm disconnect
  $iterm connect [find_or_make_net $net_name]
}

# ----------------------------------------------------------------------------
# Cells left without loads
# ----------------------------------------------------------------------------

set removed 0
set emptied {}
foreach name [dict get $edit removed] {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend emptied [$net getName]
    }
  }
  odb::dbInst_destroy $inst
  incr removed
}

# Nets left with no pin lose their wires with them
set nets_removed 0
foreach name [lsort -unique $emptied] {
  set net [find_net $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr nets_removed
  }
}

# ----------------------------------------------------------------------------
# Start places
# ----------------------------------------------------------------------------

for {set round 0} {$round < 4} {incr round} {
  foreach inst $created {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst || ($round == 0 && $peer in $created)} {
          continue
        }
        if {[$peer getPlacementStatus] ni {PLACED LOCKED FIRM}} {
          continue
        }
        lassign [$peer getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] > 0} {
      set x [expr {round([::tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
      set y [expr {round([::tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $created {
  if {[$inst getPlacementStatus] ne "PLACED"} {
    error "ECO edit: [$inst getName] has no placed neighbour"
  }
}

global_connect

puts [format "ECO edit: %d registers reconnected, %d cells added, %d removed, %d nets removed (%d cells before, %d after)" \
  [llength [dict get $edit reconnect]] [llength $created] $removed $nets_removed \
  $cells_before [llength [$block getInsts]]]

write_db $::env(RESULTS_DIR)/eco_1_edit.odb
