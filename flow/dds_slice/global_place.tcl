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

# spare groups by region
# each lane's tone pipeline beside its state SRAMs, the phase-to-amplitude
# stage beside the table SRAMs, the partial-sum banks with the combiner,
# the host port and the BIST engine, with groups in proportion to their
# cells. a group holds two inverters, buffers, NAND2 and NOR2, one AOI21,
# OAI21 and AO22 (the kit has no 2-input mux) and one scan flop, the only
# flop of the slice.
set spare_regions {
  {lane0_table {^lanes\[0\]\.(lane/(sine|cosine)_(tree|slope_product)/|lane/[iq]_(tree|product)/|table_mem/)} 7}
  {lane1_table {^lanes\[1\]\.(lane/(sine|cosine)_(tree|slope_product)/|lane/[iq]_(tree|product)/|table_mem/)} 7}
  {banks {^(combiner/|lanes\[\d\]\.lane/(bank|ring))} 4}
  {lane0_state {^lanes\[0\]\.} 7}
  {lane1_state {^lanes\[1\]\.} 7}
  {host {^cfg/} 2}
  {bist {^bist/} 1}
}
set spare_cells {
  {inv INVx2_ASAP7_75t_R 2}
  {buf BUFx2_ASAP7_75t_R 2}
  {nand2 NAND2x1_ASAP7_75t_R 2}
  {nor2 NOR2x1_ASAP7_75t_R 2}
  {aoi21 AOI21x1_ASAP7_75t_R 1}
  {oai21 OAI21x1_ASAP7_75t_R 1}
  {mux AO22x1_ASAP7_75t_R 1}
  {sdfh SDFHx1_ASAP7_75t_L 1}
}
set spare_tie_master TIELOx1_ASAP7_75t_R
set spare_cover_um 25
set spare_extra_groups 4
source [file join [file dirname [info script]] .. common spares.tcl]
