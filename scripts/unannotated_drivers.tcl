# ============================================================================
# unannotated_drivers.tcl : driver classes that have no wire
# ============================================================================

# A driver that no SPEF annotates is timed with no wire, which is right only
# where the layout has none. Each class gives its driver pins by pattern, the
# state of their net in the netlist (open: no net, dangling: no load) and the
# reason. Any other unannotated driver is a wire without parasitics.
set wireless_classes {
  dummy_clock_load
    {^(u_slice[0-3]/|u_center/)?clkload[0-9]+/Y$}
    open
    "The tree builder's dummy loads (clkload) even out the leaf capacitance through their input alone, so their output has no net and no wire in the DEF."
  stitched_si_buffer
    {^u_center/place475[12]/Y$}
    dangling
    "Timing-driven placement of the center buffered the QN to SI loop of two flops before scan stitching, which then moved both SI pins into the chain, so each buffer drives a net that has only its driver and no routing in the DEF."
}

# ----------------------------------------------------------------------------
# Classification
# ----------------------------------------------------------------------------

proc net_loads {net} {
  set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  return $loads
}

# Takes the text of report_parasitic_annotation -report_unannotated. Returns
# a dict of counts by class and by class and owner (vlsu, u_slice0 and so
# on), and under "outside" a list of {pin net} pairs that no class covers.
proc classify_unannotated {annotation} {
  global wireless_classes
  set counts {}
  set owners {}
  set outside {}
  foreach {class pattern state reason} $wireless_classes {
    dict set counts $class 0
  }

  set listing 0
  set listed 0
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found (\d+) unannotated drivers} $line -> expected]} {
      set listing 1
      continue
    }
    if {[regexp {^Found \d+ partially unannotated drivers} $line]} {
      break
    }
    set name [string trim $line]
    if {!$listing || $name eq ""} {
      continue
    }
    incr listed

    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } else {
      set pin [get_ports -quiet $name]
      set net [get_nets -quiet $name]
    }

    # A pin without a net gives the null handle here, not an empty list
    if {$net eq "NULL"} {
      set net ""
    }
    set net_name [expr {$net eq "" ? "-" : [get_full_name $net]}]
    if {$pin eq ""} {
      lappend outside [list $name "(not found)"]
      continue
    }

    set found ""
    foreach {class pattern state reason} $wireless_classes {
      if {![regexp $pattern $name]} {
        continue
      }
      if {($state eq "open" && $net eq "") ||
          ($state eq "dangling" && $net ne "" && [net_loads $net] == 0)} {
        set found $class
      }
      break
    }
    if {$found eq ""} {
      lappend outside [list $name $net_name]
      continue
    }
    set owner vlsu
    regexp {^(u_slice\d|u_center)/} $name -> owner
    dict incr counts $found
    dict incr owners $found,$owner
  }
  if {!$listing} {
    error "no list of unannotated drivers in the annotation report"
  }
  if {$listed != $expected} {
    error "the annotation report lists $listed of its $expected unannotated drivers"
  }
  return [dict create counts $counts owners $owners outside $outside]
}
