source [file join [file dirname [info script]] grid.tcl]
set block [ord::get_db_block]

# slice instances
set slices {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "dds_slice" } {
    lappend slices [$inst getName]
  }
}
set slices [lsort -dictionary $slices]
if { $slices ne {u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7} } {
  utl::error FLW 701 "expected dds_slice instances u_slice0 to u_slice7, found: $slices"
}
set master [[$block findInst u_slice0] getMaster]
set slice_width [ord::dbu_to_microns [$master getWidth]]
set slice_height [ord::dbu_to_microns [$master getHeight]]

# slice grid
lassign [slice_grid $slice_width $slice_height] x_origin y_origin x_pitch y_pitch

# Slices 0, 1 and 5 are mirrored (MX) to put their pins on the north edge,
# so the lower channel serves slices 0, 1, 2 and 4 and the upper channel
# slices 3, 5, 6 and 7. Column 2 of the bottom row is the notch.
set plan {
  u_slice0 0 0 MX
  u_slice1 1 0 MX
  u_slice2 0 1 R0
  u_slice4 1 1 R0
  u_slice5 2 1 MX
  u_slice3 0 2 R0
  u_slice6 1 2 R0
  u_slice7 2 2 R0
}
# place_macro moves each slice by up to one M5 track so that its pins lie
# on the routing tracks.
foreach {name column row orient} $plan {
  set x [expr { $x_origin + $column * $x_pitch }]
  set y [expr { $y_origin + $row * $y_pitch }]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
}

# notch keep-out
# The link PHY sits in the notch. initialize_floorplan already blocks the
# area outside the die polygon for placement and on every layer, and any
# of these keep-outs that is missing is added here, so that neither the
# placer nor the routers, which work on the bounding box, enter the notch.
set die [$block getDieArea]
set notch_x {}
set notch_y {}
set points [[$block getDieAreaPolygon] getPoints]
for { set i 0 } { $i < [$points size] } { incr i } {
  set px [[$points get $i] getX]
  set py [[$points get $i] getY]
  if { $px != [$die xMin] && $px != [$die xMax] } {
    set notch_x $px
  }
  if { $py != [$die yMin] && $py != [$die yMax] } {
    set notch_y $py
  }
}
if { $notch_x eq {} || $notch_y eq {} } {
  utl::error FLW 702 "die area has no notch"
}
set notch [list $notch_x [$die yMin] [$die xMax] $notch_y]

proc covers { box area } {
  lassign $area x1 y1 x2 y2
  return [expr { [$box xMin] <= $x1 && [$box yMin] <= $y1 && [$box xMax] >= $x2 && [$box yMax] >= $y2 }]
}
set placement_blocked 0
foreach blockage [$block getBlockages] {
  if { ![$blockage isSoft] && [covers [$blockage getBBox] $notch] } {
    set placement_blocked 1
  }
}
if { !$placement_blocked } {
  odb::dbBlockage_create $block {*}$notch
}
set added 0
foreach layer [[ord::get_db_tech] getLayers] {
  if { [$layer getType] ne "ROUTING" } {
    continue
  }
  set blocked 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if { [$box getTechLayer] eq $layer && [covers $box $notch] } {
      set blocked 1
    }
  }
  if { !$blocked } {
    odb::dbObstruction_create $block $layer {*}$notch
    incr added
  }
}
utl::info FLW 703 "notch [lmap v $notch { ord::dbu_to_microns $v }], placement blockage added: [expr { !$placement_blocked }], routing obstructions added: $added"

# slice places
foreach name $slices {
  set box [[$block findInst $name] getBBox]
  set x1 [ord::dbu_to_microns [$box xMin]]
  set y1 [ord::dbu_to_microns [$box yMin]]
  set x2 [ord::dbu_to_microns [$box xMax]]
  set y2 [ord::dbu_to_microns [$box yMax]]
  if { $x2 > [ord::dbu_to_microns [$die xMax]] || $y2 > [ord::dbu_to_microns [$die yMax]] } {
    utl::error FLW 704 "$name ($x1 $y1 $x2 $y2) leaves the die"
  }
  if { $x2 > [ord::dbu_to_microns $notch_x] && $y1 < [ord::dbu_to_microns $notch_y] } {
    utl::error FLW 705 "$name ($x1 $y1 $x2 $y2) overlaps the notch"
  }
  utl::info FLW 706 "$name at $x1 $y1 [[$block findInst $name] getOrient]"
}
foreach {left right} {u_slice0 u_slice1 u_slice2 u_slice4 u_slice4 u_slice5 u_slice3 u_slice6 u_slice6 u_slice7} {
  set gap [ord::dbu_to_microns [expr { [[[$block findInst $right] getBBox] xMin] - [[[$block findInst $left] getBBox] xMax] }]]
  if { $gap > 12.0 || $gap < 0 } {
    utl::error FLW 707 "channel between $left and $right is $gap um"
  }
}
foreach {lower upper} {u_slice0 u_slice2 u_slice1 u_slice4 u_slice2 u_slice3 u_slice4 u_slice6 u_slice5 u_slice7} {
  set gap [ord::dbu_to_microns [expr { [[[$block findInst $upper] getBBox] yMin] - [[[$block findInst $lower] getBBox] yMax] }]]
  if { $gap > 12.0 || $gap < 0 } {
    utl::error FLW 708 "channel between $lower and $upper is $gap um"
  }
}

# Pins follow the slice rows, so they are placed here and not as IO
# constraints, which the flow reads before the slices are placed.
source [file join [file dirname [info script]] pins.tcl]

# clamp nets
# an output of a switched slice must reach its clamp with no cell between
# them, since a buffer on VDD would see a floating input while VDD_SW is
# off, so repair may not touch those nets
set clamp_nets 0
foreach slice {u_slice4 u_slice5 u_slice6 u_slice7} {
  foreach iterm [[$block findInst $slice] getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 1
      incr clamp_nets
    }
  }
}
utl::info FLW 702 "switched slices: $clamp_nets output nets kept from repair"
