# ============================================================================
# views.tcl : hand-off views of one level at one corner
# ============================================================================

# Each session writes one corner's Liberty or one mode's SDC, because with
# several corners loaded write_timing_model gives every view the slow
# corner's clock-to-output, which hides hold misses at the top.
set level   $::env(HANDOFF_LEVEL)
set step    $::env(HANDOFF_STEP)
set corner  $::env(HANDOFF_CORNER)
set output  $::env(HANDOFF_OUT)
set root    $::env(PROJECT_ROOT)

proc stamp {file comment} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set channel [open $file w]
  puts $channel $comment
  puts -nonewline $channel $text
  close $channel
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram7_256x32.lib

# The top is timed against the partitions' hand-off views of the same corner
if {$level eq "vlsu"} {
  foreach partition {vlsu_slice vlsu_center} {
    read_liberty $::env(HANDOFF_ROOT)/$partition/${partition}_$corner.lib
  }
}

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  error "$::env(HANDOFF_DB) holds [$block getName], not $level"
}

# The tree builder escapes the slashes in the names it makes under a kept
# module (u_lane_queue\/clkbuf_0), while the sign-off extraction writes plain
# slashes. The database takes the plain names before its SPEF is read, and
# Verilog writes both forms alike.
foreach object [concat [$block getInsts] [$block getNets]] {
  if {[regsub -all {\\/} [$object getName] / plain]} {
    $object rename $plain
  }
}

set ::clock_tree_built 1

# ----------------------------------------------------------------------------
# SDC by mode
# ----------------------------------------------------------------------------

# The hand-off SDC keeps the input drivers and the functional case on
# scan_en. write_sdc resolves the port budgets' reference register, so the
# file needs no procedure from /opt/signoff/sdc.tcl.
if {$step eq "sdc"} {
  set mode $::env(HANDOFF_MODE)
  set ::env(SIGNOFF_MODE) $mode
  unset -nocomplain ::env(SDC_WITHOUT_DRIVERS) ::env(SCAN_ENABLE_FREE)
  read_sdc $root/constraints/$level.sdc

  set sdc_file $output/${level}_$mode.sdc
  write_sdc -no_timestamp -digits 4 $sdc_file
  stamp $sdc_file "# $level, mode $mode, times in ps and loads in fF: written by flow/handoff/views.tcl\n# from constraints/$level.sdc on [file tail $::env(HANDOFF_DB)]"
  puts "Wrote $sdc_file"
  exit
}

# ----------------------------------------------------------------------------
# Constraints and parasitics for the views
# ----------------------------------------------------------------------------

# write_timing_model adds the clock port's driving cell to every arc, so
# the views are written without input drivers. scan_en stays free, so that
# the views keep the scan inputs' arcs.
set ::env(SIGNOFF_MODE)        func
set ::env(SDC_WITHOUT_DRIVERS) 1
set ::env(SCAN_ENABLE_FREE)    1
read_sdc $root/constraints/$level.sdc

# The sign-off writes its SPEF with the divider "|" because the names
# hold slashes. OpenROAD matches those names only with the session's
# divider set to the file's, so it is switched for the read.
set spef $::env(HANDOFF_SPEF)
set channel [open $spef]
set divider /
while {[gets $channel line] >= 0} {
  if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
    break
  }
}
close $channel
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /
report_parasitic_annotation

# ----------------------------------------------------------------------------
# Insertion delay
# ----------------------------------------------------------------------------

# Mean, least and greatest arrival at the level's own registers (ps), with
# the macros (partitions and SRAMs) left out. This also brings the timing up
# to date before the model is written, because from a cold start
# write_timing_model dropped the output nets' parasitics and gave the slice's
# lane_valid 14 ps less at SS.
set arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm ne "NULL" && [[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  lappend arrivals [get_property $pin arrival_max_rise]
}
if {[llength $arrivals] == 0} {
  error "No register arrival in $level"
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
file mkdir $output
set channel [open $output/${level}_$corner.insertion w]
puts $channel [format "%.2f %.2f %.2f" $mean \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
close $channel
puts [format "Insertion delay at %s: mean %.1f ps over %d registers" $corner $mean [llength $arrivals]]

# ----------------------------------------------------------------------------
# Clock tree path arcs
# ----------------------------------------------------------------------------

# The earliest flip-flop arrival from clk on the early side and the latest
# on the late side, for the view's min_clock_tree_path and
# max_clock_tree_path (clock_arcs.tcl). The session times the level as
# sign-off does, with the SDC's OCV derates, the propagated clock and this
# corner's sign-off extraction, but without the input drivers, so that the
# arcs count from an edge at the clk pin and the chip's own driver stays out
# of them. In the top, the partitions' flip-flops count too: the arrival at
# each partition's clk pin plus that partition's arcs from its view of the
# same corner, which build.sh wrote before.
source $root/flow/handoff/clock_arcs.tcl
set registers [clock_arcs::own_registers]
if {[llength $registers] != [llength $arrivals]} {
  error "[llength $registers] flip-flops for the clock tree path arcs, [llength $arrivals] registers for the insertion delay"
}
set arcs [clock_arcs::extremes $registers]
set partition_views {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {vlsu_slice vlsu_center}} {
    continue
  }
  set view $::env(HANDOFF_ROOT)/$master/${master}_$corner.lib
  set arcs [clock_arcs::merge $arcs [clock_arcs::extremes [get_pins [$inst getName]/clk] \
    [clock_arcs::read_view $view]]]
  lappend partition_views [file tail $view]
}
set partition_views [lsort -unique $partition_views]
foreach key {min_rise min_fall max_rise max_fall} {
  puts [format "Clock tree path at %s, %s: %.1f ps at %s" $corner $key [dict get $arcs $key] \
    [dict get $arcs ${key}_pin]]
}

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

# The model carries the level's own insertion delay, never a source
# latency from outside.
set_clock_latency -source 0 [all_clocks]

set lib_file $output/${level}_$corner.lib
write_timing_model -library_name ${level}_$corner -cell_name $level $lib_file

# The model's own clock tree paths are not these arrivals (in R3's top at FF
# its minimum of 285.0 ps lay above its maximum of 150.3 ps), so the
# generator replaces them.
set partitions [expr {[llength $partition_views] == 0 ? "" :
  " and those of the partitions, at their clk pins' arrival plus the arcs of [join $partition_views { and }]"}]
set note "min_clock_tree_path and max_clock_tree_path: generated by flow/handoff/clock_arcs.tcl\
  in the session of this view, from its timing of [file tail $::env(HANDOFF_DB)] with [file tail $spef]\
  at $corner with an edge at this pin and no driver on it: the earliest flip-flop clock arrival\
  with the early derate (0.95) and the latest with the late derate (1.05), cell_rise for the\
  rising edge and cell_fall for the falling one, over the level's [llength $registers]\
  flip-flops$partitions."
set dropped [clock_arcs::write_view $lib_file $arcs $note]
if {$dropped != 2} {
  error "$lib_file: $dropped clock tree path arcs written by the model, expected 2"
}
stamp $lib_file "/* $level at $corner: written by flow/handoff/views.tcl from [file tail $::env(HANDOFF_DB)] and [file tail $spef],\n   with the clock tree path arcs on clk generated by flow/handoff/clock_arcs.tcl */"
puts "Wrote $lib_file"

if {$corner ne "SS"} {
  exit
}

# ----------------------------------------------------------------------------
# LEF abstract and netlist
# ----------------------------------------------------------------------------

set lef_file $output/$level.lef
write_abstract_lef -bloat_occupied_layers $lef_file

# The top is fed on its M9 straps, which the abstract keeps only as an
# obstruction. Its supply pins are just the strap ends on the die edges
# (M1, M2, M6, M8), so the M9 straps are added to them for the chip's grid
# to land on.
if {$level eq "vlsu"} {
  set channel [open $lef_file]
  set text [read $channel]
  close $channel
  foreach net_name {VDD VSS} {
    set rects {}
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
          continue
        }
        lappend rects [format "        RECT  %.3f %.3f %.3f %.3f ;" \
          [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
          [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
      }
    }
    if {[llength $rects] == 0} {
      error "No M9 strap on $net_name"
    }
    set port [join [concat {"    PORT" "      LAYER M9 ;"} $rects {"    END"}] \n]
    if {![regsub "\n  END $net_name\n" $text "\n$port\n  END $net_name\n" text]} {
      error "No pin $net_name in $lef_file"
    }
    puts "$net_name: [llength $rects] M9 straps added to the pin"
  }
  set channel [open $lef_file w]
  puts -nonewline $channel $text
  close $channel
}
stamp $lef_file "# $level abstract: written by flow/handoff/views.tcl from [file tail $::env(HANDOFF_DB)]"
puts "Wrote $lef_file"

# Cells without a signal pin (taps, fill, decaps) stay out of the netlist
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      incr signals [expr {[$mterm getSigType] ni {POWER GROUND}}]
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
set netlist $output/$level.v
write_verilog -remove_cells $physical $netlist
stamp $netlist "// $level netlist: written by flow/handoff/views.tcl from [file tail $::env(HANDOFF_DB)]"
puts "Wrote $netlist"
