# ============================================================================
# clock_arcs.tcl : clock tree path arcs of the hand-off views
# ============================================================================

# Sourced by views.tcl, which writes each view's min_clock_tree_path and
# max_clock_tree_path arcs on clk, and by readback.tcl, whose sessions give
# the arrivals that flow/handoff/arcs_check.py compares them with. It works
# in openroad and sta alike, since it reads only the timer.
#
# Liberty's min_clock_tree_path is the earliest arrival of a clock edge at
# the cell's registers from its clock pin, and max_clock_tree_path the
# latest: cell_rise for the rising edge at the pin, cell_fall for the
# falling one. The session's SDC sets the sign-off's OCV derates (0.95 early
# and 1.05 late on cells and nets, 'signoff help timing'), so the earliest
# arrival is taken on the early side (min) and the latest on the late side
# (max).

namespace eval clock_arcs {
  variable sides {min max}
  variable edges {rise fall}

  # Latency (ps) of each clock edge at a pin on one side, as {rise T fall T}:
  # the arrival less the edge's time at the clock source, keyed by the edge
  # at the source, so that a branch that inverts counts for the edge that
  # starts it. The least on side min, the greatest on side max.
  proc latency {pin side} {
    set vertex [lindex [$pin vertices] 0]
    set found {}
    foreach transition {rise fall} {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} {
          continue
        }
        set edge [expr {$mark eq "^" ? "rise" : "fall"}]
        set time [expr {([$path arrival] - [[sta::find_clock $clock] time $edge]) * 1e12}]
        if {![dict exists $found $edge]
            || ($side eq "min" && $time < [dict get $found $edge])
            || ($side eq "max" && $time > [dict get $found $edge])} {
          dict set found $edge $time
        }
      }
      $paths finish
    }
    foreach edge {rise fall} {
      if {![dict exists $found $edge]} {
        error "no propagated $edge clock edge at [get_full_name $pin] on side $side"
      }
    }
    return $found
  }

  # Earliest early and latest late latency over PINS, each plus the
  # matching figure of OFFSETS ({min_rise T ...}: a partition's arcs, for
  # its clock pin), as {min_rise T min_fall T max_rise T max_fall T count N
  # min_rise_pin NAME ...}
  proc extremes {pins {offsets {}}} {
    # Arrivals are searched only for a report, so one is asked for first
    sta::worst_slack_cmd max
    set result [dict create count [llength $pins]]
    foreach pin $pins {
      foreach side {min max} {
        dict for {edge time} [latency $pin $side] {
          set key ${side}_$edge
          if {[dict exists $offsets $key]} {
            set time [expr {$time + [dict get $offsets $key]}]
          }
          if {![dict exists $result $key]
              || ($side eq "min" && $time < [dict get $result $key])
              || ($side eq "max" && $time > [dict get $result $key])} {
            dict set result $key $time
            dict set result ${key}_pin [get_full_name $pin]
          }
        }
      }
    }
    return $result
  }

  # The greater or lesser of two extremes, key by key
  proc merge {first second} {
    if {[dict size $first] == 0} {
      return $second
    }
    set result $first
    dict set result count [expr {[dict get $first count] + [dict get $second count]}]
    foreach key {min_rise min_fall max_rise max_fall} {
      set take [expr {[string match min_* $key]
                      ? [dict get $second $key] < [dict get $first $key]
                      : [dict get $second $key] > [dict get $first $key]}]
      if {$take} {
        dict set result $key [dict get $second $key]
        dict set result ${key}_pin [dict get $second ${key}_pin]
      }
    }
    return $result
  }

  # Loads of the clk port's net, up to which a driver that the SDC sets on
  # the port delays the clock
  proc clk_loads {} {
    set loads [get_pins -quiet -of_objects [get_nets -quiet clk] -filter "direction == input"]
    if {[llength $loads] == 0} {
      error "no load on the net of the clk port"
    }
    return $loads
  }

  # Register clock pins of the level's own cells: edge-triggered registers,
  # without the macros (SRAMs and partitions), as in sign-off's clock
  # latencies, the tap report and flat timing
  proc own_registers {} {
    set pins {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
      set cell [get_lib_cells -quiet -of_objects [get_cells -of_objects $pin]]
      if {$cell eq "" || [get_property $cell is_memory]
          || [get_property $cell name] in {vlsu_slice vlsu_center}} {
        continue
      }
      lappend pins $pin
    }
    return $pins
  }

  # ---------------------------------------------------------------------------
  # Liberty text
  # ---------------------------------------------------------------------------

  # Lines of the clk pin group: first and last index
  proc clk_group {lines} {
    set first [lsearch -regexp $lines {^\s*pin\("clk"\)\s*\{}]
    if {$first < 0} {
      error "no pin(\"clk\") group"
    }
    set depth 0
    for {set index $first} {$index < [llength $lines]} {incr index} {
      set line [lindex $lines $index]
      incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
      if {$depth == 0} {
        return [list $first $index]
      }
    }
    error "pin(\"clk\") group not closed"
  }

  # Arcs of a view file: {min_rise T min_fall T max_rise T max_fall T}
  proc read_view {file} {
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel
    lassign [clk_group $lines] first last
    set text [join [lrange $lines $first $last] \n]
    set arcs {}
    foreach side {min max} {
      set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE+]+)"\);\s*\}\s*cell_fall\(scalar\)\s*\{\s*values\("([-0-9.eE+]+)"\);} $side]
      if {![regexp $pattern $text -> rise fall]} {
        error "$file: no ${side}_clock_tree_path arc on clk"
      }
      dict set arcs ${side}_rise $rise
      dict set arcs ${side}_fall $fall
    }
    return $arcs
  }

  # Replace the clock tree path arcs in the clk pin group of FILE with ARCS,
  # after the comment NOTE
  proc write_view {file arcs note} {
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel
    lassign [clk_group $lines] first last

    # Timing groups of the clk pin that are clock tree paths are dropped
    set kept {}
    set group {}
    set dropped 0
    foreach line [lrange $lines [expr {$first + 1}] [expr {$last - 1}]] {
      if {[llength $group] > 0 || [string trim $line] eq "timing() \{"} {
        lappend group $line
        set text [join $group \n]
        if {[regexp -all {\{} $text] == [regexp -all {\}} $text]} {
          if {[regexp {timing_type : (min|max)_clock_tree_path;} $text]} {
            incr dropped
          } else {
            lappend kept {*}$group
          }
          set group {}
        }
      } else {
        lappend kept $line
      }
    }

    set indent [regsub {\S.*$} [lindex $lines $first] ""]
    set inner "$indent  "
    set added [list "$inner/*"]
    set line ""
    foreach word [split $note] {
      if {[string length "$line $word"] > 88 && $line ne ""} {
        lappend added "$inner   $line"
        set line ""
      }
      set line [string trim "$line $word"]
    }
    lappend added "$inner   $line" "$inner */"
    foreach side {min max} {
      lappend added "${inner}timing() \{" \
        "${inner}  timing_sense : positive_unate;" \
        "${inner}  timing_type : ${side}_clock_tree_path;"
      foreach edge {rise fall} {
        lappend added "${inner}  cell_$edge\(scalar) \{" \
          [format "%s    values(\"%.3f\");" $inner [dict get $arcs ${side}_$edge]] \
          "${inner}  \}"
      }
      lappend added "${inner}\}"
    }
    set lines [concat [lrange $lines 0 $first] $kept $added [lrange $lines $last end]]
    set channel [open $file w]
    puts -nonewline $channel [join $lines \n]
    close $channel
    return $dropped
  }
}
