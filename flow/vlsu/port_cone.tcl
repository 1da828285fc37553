# ============================================================================
# port_cone.tcl : registers behind the top's request and response pins
# ============================================================================

proc is_register {inst} {
  expr {[$inst findITerm CLK] ne "NULL" && ![string match ICG* [[$inst getMaster] getName]]}
}

# Registers reached through logic from one port net, forwards or backwards
proc port_cone {net forward} {
  set registers {}
  set visited [dict create]
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[dict exists $visited $net]} {
      continue
    }
    dict set visited $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      if {$forward && ![$iterm isInputSignal] || !$forward && ![$iterm isOutputSignal]} {
        continue
      }
      if {[is_register $inst]} {
        if {!$forward || [[$iterm getMTerm] getName] ni {SE SI}} {
          lappend registers $inst
        }
        continue
      }
      foreach next [$inst getITerms] {
        set next_net [$next getNet]
        if {$next_net eq "NULL" || [$next_net getSigType] in {POWER GROUND}} {
          continue
        }
        if {$forward && [$next isOutputSignal] || !$forward && [$next isInputSignal]} {
          lappend nets $next_net
        }
      }
    }
  }
  return $registers
}
