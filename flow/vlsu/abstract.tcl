# ============================================================================
# abstract.tcl : partition LEF and one-corner Liberty for the top
# ============================================================================

# Run once per partition and corner, each in a fresh session. With several
# corners loaded, write_timing_model gives every view the slow corner's
# clock-to-output, which hides hold misses at the top.
set block_name $::env(BLOCK)
set corner     $::env(ABSTRACT_CORNER)
set source_db  $::env(ABSTRACT_SOURCE_DB)
set output_dir $::env(BLOCK_DIR)

array set corner_tag {
  slow    SS
  typical TT
  fast    FF
}

# ----------------------------------------------------------------------------
# Libraries and database
# ----------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set tag $corner_tag($corner)
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}

# The SRAM has a typical view only. The partition SDC derates it.
read_liberty $lib_dir/fakeram7_256x32.lib

read_db $source_db

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# write_timing_model adds the clock port's driving cell to every arc, so
# the view is written without input drivers. The top supplies its own.
# scan_en stays free, so that the views keep the arcs of the scan inputs
# and the top can time its shift paths into the partitions.
set ::env(SDC_WITHOUT_DRIVERS) 1
set ::env(SCAN_ENABLE_FREE)    1

regexp {^(\d)_} [file tail $source_db] -> stage
if {$stage >= 4} {
  set ::clock_tree_built 1
}
read_sdc $::env(PROJECT_ROOT)/constraints/$block_name.sdc
source $::env(FLOW_DIR)/common/parasitics.tcl

set spef [file rootname $source_db].spef
if {$stage >= 6 && [file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Insertion delay
# ----------------------------------------------------------------------------

# Mean, least and greatest register arrival behind the clock pin (ps). The
# H-tree balances its taps with the mean.
if {$stage >= 4} {
  set arrivals {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  if {[llength $arrivals] == 0} {
    error "No register arrival in $block_name"
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set channel [open $output_dir/${block_name}_$corner.insertion w]
  puts $channel [format "%.2f %.2f %.2f" $mean \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  close $channel
  puts [format "Insertion delay at %s: mean %.1f ps over %d registers" $corner $mean [llength $arrivals]]
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# The model carries the partition's own insertion delay, never a source
# latency from outside.
set_clock_latency -source 0 [all_clocks]

file mkdir $output_dir
set lib_file $output_dir/${block_name}_$corner.lib
write_timing_model -library_name ${block_name}_$corner -cell_name $block_name $lib_file

# Before CTS the arcs count from an ideal clock, yet the model still gives
# the unbuilt clock net as a clock tree path (511 ps in the slice). A top
# timed with ideal clocks subtracts that path from every output arc, so
# views from an unbuilt tree drop it.
if {$stage < 4} {
  set channel [open $lib_file]
  set lines [split [read $channel] \n]
  close $channel
  set kept {}
  set group {}
  set removed 0
  foreach line $lines {
    if {$group ne "" || $line eq "      timing() \{"} {
      lappend group $line
      if {$line eq "      \}"} {
        if {[string match *_clock_tree_path* $group]} {
          incr removed
        } else {
          lappend kept {*}$group
        }
        set group {}
      }
    } else {
      lappend kept $line
    }
  }
  set channel [open $lib_file w]
  puts -nonewline $channel [join $kept \n]
  close $channel
  puts "Removed $removed clock tree path arcs"
}

# Input slew limit
# The model gives the inputs no slew limit, while the first cell behind
# each pin has the library's 320 ps. Without one the top left a scan_in
# net into u_slice3 at 904 ps, seen only in flat timing (run T14). Every
# input but the clock takes the library's limit.
set channel [open $lib_file]
set lines [split [read $channel] \n]
close $channel
set limited {}
set pin ""
set count 0
foreach line $lines {
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  lappend limited $line
  if {[string trim $line] eq "direction : input;" && $pin ne "clk"} {
    lappend limited "      max_transition : 320;"
    incr count
  }
}
set channel [open $lib_file w]
puts -nonewline $channel [join $limited \n]
close $channel
puts "Slew limit of 320 ps on $count inputs"

puts "Wrote $lib_file from [file tail $source_db]"

if {$corner ne "slow"} {
  exit
}

write_abstract_lef -bloat_occupied_layers $output_dir/$block_name.lef

# ----------------------------------------------------------------------------
# Pin layer check
# ----------------------------------------------------------------------------

# The top routes up to M7 and joins the supply pins from M7, so every pin
# must lie on M6 or below and both supplies need M6 pins.
set allowed {M1 M2 M3 M4 M5 M6}
set faults 0
array set supply_shapes {VDD 0 VSS 0}
foreach bterm [[ord::get_db_block] getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni $allowed || ($supply && $layer ne "M6")} {
        puts "Error: pin [$bterm getName] on $layer"
        incr faults
      } elseif {$supply} {
        incr supply_shapes([$bterm getName])
      }
    }
  }
}
foreach net {VDD VSS} {
  if {$supply_shapes($net) == 0} {
    puts "Error: no $net pin on M6"
    incr faults
  }
}
if {$faults > 0} {
  error "$block_name has $faults pin faults"
}
puts "Wrote $output_dir/$block_name.lef, pins on M6 and below, supply pins on M6"
