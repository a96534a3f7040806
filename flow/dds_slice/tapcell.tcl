tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# short rows
# the tap inserter skips short row segments beside macros. each row that
# came out without a tap gets one at its west end, and a row too short
# for a tap is removed so that no cell can land there.
set block [ord::get_db_block]
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set taps_by_row {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP" || [$inst getMaster] eq $tap_master} {
    dict lappend taps_by_row [[$inst getBBox] yMin] [[$inst getBBox] xMin]
  }
}
set added 0
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set found 0
  if {[dict exists $taps_by_row [$box yMin]]} {
    foreach x [dict get $taps_by_row [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set found 1
        break
      }
    }
  }
  if {$found} {
    continue
  }
  if {[$box dx] < [$tap_master getWidth]} {
    odb::dbRow_destroy $row
    incr removed
    continue
  }
  set tap [odb::dbInst_create $block $tap_master "TAP_ROW_[$row getName]"]
  $tap setOrient [$row getOrient]
  $tap setLocation [$box xMin] [$box yMin]
  $tap setPlacementStatus FIXED
  incr added
}
utl::info FLW 921 "short rows: $added taps added, $removed rows removed"
