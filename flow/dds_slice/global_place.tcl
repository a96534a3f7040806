# the detailed placer takes the partial blockages beside the SRAM pins for
# hard ones, so they go once global placement has left the room there.
set removed 0
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] < 100.0} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
utl::info FLW 941 "global placement: $removed hold buffer strips released"

source [file join [file dirname [info script]] .. common scan_stitch.tcl]
