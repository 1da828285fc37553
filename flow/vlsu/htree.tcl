# ============================================================================
# htree.tcl : clock H-tree from the corner port to the taps
# ============================================================================

# The trunk runs east through the south margin, north up the middle column
# and over the center to the root just north of it. From the root, one
# branch buffer in each vertical channel feeds the two slice taps at the
# horizontal channel, so the four slice taps are equidistant. The center's
# clock pin lies beside the root, so its tap gets a delay chain to match
# the slices. The top's own registers hang on up to three taps: the port
# registers of the north strip on one of their own, the rest on one for
# those north of the center's middle and one for those south of it. The
# tree builder makes their trees and cts_post.tcl balances them.
source $::env(FLOW_DIR)/vlsu/clock_balance.tcl

set block [ord::get_db_block]
set db    [ord::get_db]

proc microns {dbu} {
  ord::dbu_to_microns $dbu
}

proc dbu {microns} {
  ord::microns_to_dbu $microns
}

proc clock_buffer {block master name x y input} {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$buffer findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $output
}

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

set center_box [[$block findInst u_center] getBBox]
set west_box   [[$block findInst u_slice0] getBBox]
set east_box   [[$block findInst u_slice1] getBBox]
set port_box   [[$block findBTerm clk] getBBox]
set halo       [dbu $::env(PARTITION_HALO_X)]

set middle_x [expr {([$center_box xMin] + [$center_box xMax]) / 2}]
set margin_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set lower_y  [expr {[$center_box yMin] - $halo - [dbu 2]}]
set root_y   [expr {[$center_box yMax] + $halo + [dbu 1]}]
set west_x   [expr {[$west_box xMax] + $halo + [dbu 2]}]
set east_x   [expr {[$east_box xMin] - $halo - [dbu 3]}]

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

set trunk BUFx12f_ASAP7_75t_L
set port_net [[$block findBTerm clk] getNet]
set sinks [$port_net getITerms]

set corner_net [clock_buffer $block $trunk htree_corner \
  [expr {[$port_box xMax] + [dbu 2]}] $margin_y $port_net]
set south_net [clock_buffer $block $trunk htree_south $middle_x $margin_y $corner_net]
set lower_net [clock_buffer $block $trunk htree_lower $middle_x $lower_y $south_net]
set root_net  [clock_buffer $block $trunk htree_root $middle_x $root_y $lower_net]

set branch_y [expr {[$center_box yMax] - [dbu 2]}]
set west_net [clock_buffer $block $trunk htree_west $west_x $branch_y $root_net]
set east_net [clock_buffer $block $trunk htree_east $east_x $branch_y $root_net]

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

# Slice taps stand in the vertical channels beside the slices' clock pins,
# at the horizontal channel, whose rows the halos remove.
set tap BUFx8_ASAP7_75t_L
set taps [dict create]
foreach name {u_slice0 u_slice1 u_slice2 u_slice3 u_center} {
  set pin [[$block findInst $name] findITerm clk]
  set box [$pin getBBox]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  switch $name {
    u_slice0 - u_slice2 { set input $west_net; set x $west_x; set y $pin_y }
    u_slice1 - u_slice3 { set input $east_net; set x $east_x; set y $pin_y }
    u_center            { set input $root_net; set x [expr {$middle_x + [dbu 3]}]; set y $root_y }
  }
  set tap_net [clock_buffer $block $tap htree_tap_$name $x $y $input]
  $pin disconnect
  $pin connect $tap_net
  dict set taps $name htree_tap_$name
}

# Every other sink of the port moves to the top tap of its side. One tree
# over both sides crossed the center on low layers and gave 161.6 ps of
# skew (run T11). The lower tap sits on the trunk just south of the center.
# The port registers of the north strip get a tap of their own in the
# strip's middle, so that their spread, and with it the request inputs'
# hold need, stays that of one small tree.
set strip_y [expr {[$west_box yMax] + $halo + [dbu 7]}]
set tap_places [dict create \
  upper [list [expr {$middle_x - [dbu 4]}] $root_y $root_net] \
  lower [list [expr {$middle_x - [dbu 4]}] $lower_y $lower_net] \
  port  [list $middle_x $strip_y $root_net]]
set side_sinks [dict create]
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {[$inst getName] eq "htree_corner" || [[$inst getMaster] isBlock]} {
    continue
  }
  dict lappend side_sinks [top_side $inst] $iterm
}

# A side with no register gets no tap
set tap_nets [dict create]
dict for {side iterms} $side_sinks {
  lassign [dict get $tap_places $side] x y input
  set tap_net [clock_buffer $block $tap htree_tap_$side $x $y $input]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $tap_net
  }
  dict set tap_nets $side $tap_net
  puts "Top tap $side: [llength $iterms] sinks"
}

# The tree builder makes trees only for the nets it is given, so the nets
# behind the top's clock gates are listed with the top's tap nets.
set tree_nets {}
foreach tap_net [dict values $tap_nets] {
  lappend tree_nets [$tap_net getName]
  foreach iterm [$tap_net getITerms] {
    set gate [$iterm getInst]
    if {[string match ICG* [[$gate getMaster] getName]]} {
      lappend tree_nets [[[$gate findITerm GCLK] getNet] getName]
    }
  }
}

# The tree builder splits the net list at spaces, so it gets a plain string
# No net of the tree takes a non-default rule. With the double-width rule
# on the trunk and the tree's roots, global routing stopped at the north
# strip (GRT-0228, an edge usage of 65,439 against 3,300).
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -apply_ndr none \
  -clk_nets [join $tree_nets " "]]
puts "Tree nets: [llength $tree_nets]"

# ----------------------------------------------------------------------------
# Tap balance
# ----------------------------------------------------------------------------

detailed_placement
set_propagated_clock [all_clocks]
balance_taps [dict create u_center [dict get $taps u_center]] \
  {u_slice0 u_slice1 u_slice2 u_slice3} 2.0
detailed_placement

puts "H-tree: root at ([microns $middle_x], [microns $root_y]), top tap nets [join [lmap net [dict values $tap_nets] {$net getName}]]"
