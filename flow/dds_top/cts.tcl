# the tree is sized on the M5 wire model, which has 19 ohm/um against the
# platform's estimate of 51 for clock wires
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_cell BUFx16f_ASAP7_75t_SL
set trunk_master [[ord::get_db] findMaster $trunk_cell]

# channel lines
# the trunk follows the middle of the channels and of the west strip,
# which are found from the slices' placed outlines
foreach name {u_slice0 u_slice1 u_slice2 u_slice3 u_slice5} {
  set box [[$block findInst $name] getBBox]
  set slice_box($name) [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
set west_edge [lindex $slice_box(u_slice0) 0]
set x_west [expr {$west_edge / 2.0}]
set x_left [expr {([lindex $slice_box(u_slice0) 2] + [lindex $slice_box(u_slice1) 0]) / 2.0}]
set x_right [expr {([lindex $slice_box(u_slice1) 2] + [lindex $slice_box(u_slice5) 0]) / 2.0}]
set y_lower [expr {([lindex $slice_box(u_slice0) 3] + [lindex $slice_box(u_slice2) 1]) / 2.0}]
set y_upper [expr {([lindex $slice_box(u_slice2) 3] + [lindex $slice_box(u_slice3) 1]) / 2.0}]
set y_middle [expr {($y_lower + $y_upper) / 2.0}]

# slice clock pins
set slices {u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7}
foreach slice $slices {
  set pin_box [[[$block findInst $slice] findITerm core_clk] getBBox]
  set slice_pin($slice) [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}] \
    [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]]
}
set x_column0 [lindex $slice_pin(u_slice0) 0]
set x_column1 [lindex $slice_pin(u_slice1) 0]
set x_column2 [lindex $slice_pin(u_slice5) 0]

# top registers on core_clk
# every clock pin on the port's net except the slices' is a top register
set port_net [$block findNet core_clk]
set registers {}
foreach iterm [$port_net getITerms] {
  if {![[[$iterm getInst] getMaster] isBlock]} {
    lappend registers $iterm
  }
}
set west_sum 0.0
set west_count 0
foreach iterm $registers {
  lassign [[$iterm getInst] getLocation] x y
  if {$x < $west_edge * $dbu} {
    set west_sum [expr {$west_sum + $y / double($dbu)}]
    incr west_count
  }
}
set y_west [expr {$west_count > 0 ? $west_sum / $west_count : $y_lower}]

# trunk
# The root stands at the junction of the lower and the right channel,
# beside the core_clk pin. One branch runs west along the lower channel to
# the west strip and one north along the right channel, then both ways
# along the upper channel. A trunk buffer at SS costs about 35 ps against
# 10 ps for 60 um of wire, so the path to slice 3, the farthest at about
# 310 um, is three buffers deep. Every trunk wire stays in a channel, where
# the placement estimate and the route agree; one that crossed a slice was
# routed round it. Every other slice pin and every region hangs on a buffer
# of its own beside the trunk wire, so that the trunk carries no slice
# pin's load. Nodes without a slice serve only the registers near them,
# so that no region spans more than about 60 um.
set trunk [list \
  root    {}      $x_right   $y_lower {} \
  lower1  root    $x_column1 $y_lower {u_slice1 u_slice4} \
  lower2  root    $x_left    $y_lower {} \
  lower3  lower2  $x_column0 $y_lower {u_slice0 u_slice2} \
  lower4  lower3  $west_edge $y_lower {} \
  west    lower4  $x_west    $y_west  {} \
  upper0  root    $x_right   $y_upper {} \
  upper1  upper0  $x_column2 $y_upper {u_slice5 u_slice7} \
  upper2  upper0  $x_column1 $y_upper {u_slice6} \
  upper3  upper0  $x_left    $y_upper {u_slice3} \
  upper4  upper3  $x_column0 $y_upper {} \
  left    lower2  $x_left    $y_middle {} \
  right   root    $x_right   $y_middle {}]

proc place_clock_buffer {block master name x y} {
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $inst
}

foreach iterm [$port_net getITerms] {
  $iterm disconnect
}
set trunk_nodes {}
foreach {node parent x y loads} $trunk {
  set inst [place_clock_buffer $block $trunk_master clock_trunk_$node $x $y]
  if {$parent eq ""} {
    [$inst findITerm A] connect $port_net
  } else {
    [$inst findITerm A] connect [$block findNet clock_trunk_${parent}_out]
  }
  set node_x($node) $x
  set node_y($node) $y
  lappend trunk_nodes $node
}

proc nearest_node {nodes x y} {
  upvar node_x node_x node_y node_y
  set best ""
  foreach node $nodes {
    set distance [expr {abs($node_x($node) - $x) + abs($node_y($node) - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $node
      set best_distance $distance
    }
  }
  return $best
}

# slice pins
foreach {node parent x y loads} $trunk {
  foreach slice $loads {
    [[$block findInst $slice] findITerm core_clk] connect [$block findNet clock_trunk_${node}_out]
    utl::info FLW 780 [format "clock tree: %s pin at (%.1f, %.1f) on the wire of trunk node %s" \
      $slice {*}$slice_pin($slice) $node]
  }
}

# register regions
# each top register joins the trunk node nearest to it. a tap buffer at
# the centre of each group feeds the group's own tree, which the tree
# builder makes below it.
foreach node $trunk_nodes {
  set group($node) {}
}
foreach iterm $registers {
  lassign [[$iterm getInst] getLocation] x y
  lappend group([nearest_node $trunk_nodes [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]) $iterm
}
set ::clock_regions {}
set region_nets {}
foreach node $trunk_nodes {
  set count [llength $group($node)]
  if {$count == 0} {
    continue
  }
  set x_sum 0.0
  set y_sum 0.0
  foreach iterm $group($node) {
    lassign [[$iterm getInst] getLocation] x y
    set x_sum [expr {$x_sum + $x}]
    set y_sum [expr {$y_sum + $y}]
  }
  set x [expr {$x_sum / $count / $dbu}]
  set y [expr {$y_sum / $count / $dbu}]
  set inst [place_clock_buffer $block $trunk_master clock_region_tap_$node $x $y]
  [$inst findITerm A] connect [$block findNet clock_trunk_${node}_out]
  set net [$block findNet clock_region_tap_${node}_out]
  set names {}
  foreach iterm $group($node) {
    $iterm connect $net
    lappend names [[$iterm getInst] getName]
  }
  lappend ::clock_regions $node $names
  lappend region_nets [$net getName]
  utl::info FLW 781 [format "clock tree: region %s, %d registers, tap at (%.1f, %.1f)" $node $count $x $y]
}

# the tree builder makes trees below the region taps and for the two
# slower clocks only, so that it leaves the trunk as it stands
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$region_nets fabric_clk test_clk}"
