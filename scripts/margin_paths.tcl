# ============================================================================
# margin_paths.tcl : worst paths of one level, mode and corner, from a
#                    sign-off run's own inputs
# ============================================================================
# usage: openroad -no_splash -no_init -threads 1 -exit scripts/margin_paths.tcl
#   MARGIN_RUN    a sign-off run's timing folder, build/signoff/LEVEL/timing/MODE/CORNER
#   MARGIN_BUILD  the build folder that run read (its paths in sta.tcl are
#                 rewritten from MARGIN_FROM to it when the run's clone is gone)
#   MARGIN_FROM   the build folder as sta.tcl names it (optional)
#   MARGIN_DELAY  max or min
#   MARGIN_COUNT  endpoints to report
#
# No layout is changed or written. It reads the Liberty views, the final
# database and the extraction that the sign-off run read (from its sta.tcl),
# and the constraints as the sign-off timer held them (effective.sdc), and
# prints report_checks of the worst endpoints with every clock path
# expanded, for scripts/margin_paths.py to split. The worst slack must equal
# the sign-off's, which margin_paths.py checks.

foreach key {MARGIN_RUN MARGIN_BUILD MARGIN_DELAY MARGIN_COUNT} {
  if {![info exists ::env($key)]} { puts "MARGIN ERROR: $key is not set"; exit 1 }
}
set run $::env(MARGIN_RUN)
set from [expr {[info exists ::env(MARGIN_FROM)] ? $::env(MARGIN_FROM) : ""}]

proc rewrite {path} {
  global from
  if {$from ne ""} { set path [string map [list $from $::env(MARGIN_BUILD)] $path] }
  if {![file exists $path]} { puts "MARGIN ERROR: $path is missing"; exit 1 }
  return $path
}

set channel [open $run/sta.tcl]
set text [read $channel]
close $channel
if {![regexp -line {^set ::so::libs \[list (.*)\]$} $text -> value]} {
  puts "MARGIN ERROR: sta.tcl sets no ::so::libs"
  exit 1
}
set libs {}
foreach {- lib} [regexp -all -inline {"([^"]*)"} $value] { lappend libs $lib }
foreach name {odb spef} {
  if {![regexp -line "^set ::so::$name \"(.*)\"\$" $text -> so($name)]} {
    puts "MARGIN ERROR: sta.tcl sets no ::so::$name"
    exit 1
  }
}

suppress_message STA 1212
foreach lib $libs { read_liberty [rewrite $lib] }
read_db [rewrite $so(odb)]
set spef [rewrite $so(spef)]
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
# The sign-off timer reads its constraints in these units
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc [rewrite $run/effective.sdc]

puts "MARGIN RUN $run"
puts "MARGIN DELAY $::env(MARGIN_DELAY)"
report_checks -path_delay $::env(MARGIN_DELAY) -group_path_count $::env(MARGIN_COUNT) \
  -endpoint_path_count 1 -format full_clock_expanded -fields {input_pin fanout} -digits 6
puts "MARGIN END"
