set block [ord::get_db_block]
set tap_name $::env(TAP_CELL_NAME)
set tap_master [[ord::get_db] findMaster $tap_name]
set distance 25

tapcell \
  -distance $distance \
  -tapcell_master $tap_name \
  -endcap_master $tap_name \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# short rows
# The stock insertion can leave rows under 14 um without a tap, and the
# channels, the strips beside the notch and the margins are all that
# narrow. Every row that still has no tap of its own gets one at its west
# end.
set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "CORE_WELLTAP" } {
    dict lappend taps_by_row [[$inst getBBox] yMin] [$inst getBBox]
  }
}

set short 0
set added 0
set uncovered {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set width [ord::dbu_to_microns [expr { [$box xMax] - [$box xMin] }]]
  if { $width < 14.0 } {
    incr short
  }
  set covered 0
  if { [dict exists $taps_by_row [$box yMin]] } {
    foreach tap [dict get $taps_by_row [$box yMin]] {
      if { [$tap xMin] >= [$box xMin] && [$tap xMax] <= [$box xMax] } {
        set covered 1
        break
      }
    }
  }
  if { $covered } {
    continue
  }
  if { $width > 2 * $distance } {
    lappend uncovered [$row getName]
    continue
  }
  set inst [odb::dbInst_create $block $tap_master "TAP_SHORT_[$row getName]"]
  $inst setOrient [$row getOrient]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus LOCKED
  incr added
}
utl::info FLW 740 "$short rows under 14 um, $added taps added to rows that had none"
if { $uncovered ne {} } {
  utl::error FLW 741 "long rows without taps: [lrange $uncovered 0 9]"
}
