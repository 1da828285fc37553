# ============================================================================
# load.tcl : hand-off LEF and Liberty read in a fresh session
# ============================================================================

set dir $::env(HANDOFF_DIR)

read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

foreach level {vlsu_slice vlsu_center vlsu} {
  read_lef $dir/$level/$level.lef
  set master [[ord::get_db] findMaster $level]
  if {$master eq "NULL" || ![$master isBlock]} {
    error "$dir/$level/$level.lef holds no block $level"
  }
  set supplies {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      set layers {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend layers [[$box getTechLayer] getName]
        }
      }
      lappend supplies "[$mterm getName] on [join [lsort -unique $layers] {, }]"
    }
  }
  puts [format "LOAD lef %-12s %9.3f x %8.3f um, %d pins, %s" $level \
    [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]] \
    [llength [$master getMTerms]] [join $supplies {; }]]

  foreach corner {SS TT FF} {
    read_liberty $dir/$level/${level}_$corner.lib
    set cells [get_lib_cells -quiet ${level}_$corner/$level]
    if {[llength $cells] != 1} {
      error "$dir/$level/${level}_$corner.lib holds no cell $level"
    }
    puts "LOAD lib $level $corner [llength [get_lib_pins ${level}_$corner/$level/*]] ports"
  }
}
puts "LOAD done"
