# The notch corner and the slice rows come from slices.tcl, which sources
# this file.
set corner_x [ord::dbu_to_microns $notch_x]
set corner_y [ord::dbu_to_microns $notch_y]

proc track_near { layer_name coordinate } {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if { [$layer getDirection] eq "HORIZONTAL" } {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set target [ord::microns_to_dbu $coordinate]
  set best [lindex $tracks 0]
  foreach track $tracks {
    if { abs($track - $target) < abs($best - $target) } {
      set best $track
    }
  }
  return [ord::dbu_to_microns $best]
}

# Pins are placed one by one along an edge, alternating between two layers,
# starting at a point and stepping by pitch in the given direction. The pin
# is 0.4 um long and reaches into the die from the edge.
proc place_row { ports layers edge start step direction } {
  set length 0.4
  set position $start
  set index 0
  foreach port $ports {
    set layer [lindex $layers [expr { $index % [llength $layers] }]]
    set width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
    set along [track_near $layer $position]
    switch $direction {
      east { set location [list [expr { $edge + $length / 2 }] $along] ; set size [list $length $width] }
      west { set location [list [expr { $edge - $length / 2 }] $along] ; set size [list $length $width] }
      north { set location [list $along [expr { $edge + $length / 2 }]] ; set size [list $width $length] }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size
    set position [expr { $position + $step }]
    incr index
  }
}

proc bus { name width } {
  set bits {}
  for { set i 0 } { $i < $width } { incr i } {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

proc chains { first last } {
  set ports {}
  for { set i $first } { $i <= $last } { incr i } {
    lappend ports "scan_in\[$i\]" "scan_out\[$i\]"
  }
  return $ports
}

# west edge
# Each group is centred on the slice row whose logic it feeds, at 0.576 um
# (12 M4 tracks, 9 M6 tracks). Scan pins of each slice sit in that slice's
# row, and the host port in the middle row next to the west strip logic.
set pitch 0.576
set lower [list core_rst_n move_trigger move_busy \
  test_clk test_trst_n test_tms test_tdi test_tdo scan_en scan_mode \
  {*}[chains 0 3] {*}[chains 16 18]]
set middle [list fabric_clk fabric_rst_n ahb_hsel {*}[bus ahb_haddr 32] \
  {*}[bus ahb_htrans 2] ahb_hwrite {*}[bus ahb_hsize 3] {*}[bus ahb_hburst 3] \
  {*}[bus ahb_hprot 4] {*}[bus ahb_hwdata 32] ahb_hready {*}[bus ahb_hrdata 32] \
  ahb_hreadyout ahb_hresp {*}[chains 4 5] {*}[chains 8 11]]
set upper [chains 6 7]
lappend upper {*}[chains 12 15]

set row_centres {}
foreach name {u_slice0 u_slice2 u_slice3} {
  set box [[$block findInst $name] getBBox]
  lappend row_centres [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}
foreach group [list $lower $middle $upper] centre $row_centres {
  set start [expr { $centre - ([llength $group] - 1) * $pitch / 2 }]
  place_row $group {M4 M6} [ord::dbu_to_microns [$die xMin]] $start $pitch east
}

# link pins
# Both links crowd the notch corner, 0.384 um apart (8 M4 or M5 tracks,
# 6 M6 or M7 tracks), so each takes 26 um of its edge. core_clk enters at
# the corner itself, next to the PHY's sample clock.
set pitch 0.384
set link0 [list link0_ready link0_valid link0_last {*}[bus link0_data 64]]
set link1 [list link1_ready link1_valid link1_last {*}[bus link1_data 64]]
place_row [list core_clk] {M7} $corner_y [expr { $corner_x + 0.5 }] 0 north
place_row $link0 {M4 M6} $corner_x [expr { $corner_y - 0.5 }] -$pitch west
place_row $link1 {M5 M7} $corner_y [expr { $corner_x + 0.5 + $pitch * 2 }] $pitch north

# every port placed
set missing {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net ne "NULL" && [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set placed 0
  foreach bpin [$bterm getBPins] {
    if { [$bpin getPlacementStatus] in {PLACED FIRM LOCKED COVER} } {
      set placed 1
    }
  }
  if { !$placed } {
    lappend missing [$bterm getName]
  }
}
if { $missing ne {} } {
  utl::error FLW 720 "ports without a planned place: $missing"
}
