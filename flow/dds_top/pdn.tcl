set block [ord::get_db_block]
foreach name {u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7} {
  if { [$block findInst $name] eq "NULL" } {
    utl::error FLW 730 "slice $name not found"
  }
}

# supplies
# Every slice is on VDD while the grid is drawn, so that pdngen puts its
# vias onto all of them. switched_grid.tcl then moves slices 4 to 7 and
# the straps over them to VDD_SW.
foreach {name type} {VDD POWER VDD_SW POWER VSS GROUND} {
  if { [$block findNet $name] eq "NULL" } {
    set net [odb::dbNet_create $block $name]
    $net setSpecial
    $net setSigType $type
  }
}
clear_global_connect
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect -force
set_voltage_domain -name CORE -power VDD -ground VSS

# strap pitches
# M7 is the top's only vertical layer over the slices, so it gets one
# pair of narrow VDD and VSS straps in every tenth of the slice column
# pitch. The pairs then lie at the same place on every slice, and one
# pair straddles the slice's centre line, where sign-off draws the
# slice's current from each of its M6 supply pins.
set m7_width 0.288
set m7_step 0.384
set slice0 [[$block findInst u_slice0] getBBox]
set column_pitch [ord::dbu_to_microns [expr { [[[$block findInst u_slice4] getBBox] xMin] \
  - [$slice0 xMin] }]]
set m7_pitch [expr { $column_pitch / 10.0 }]
set centre [ord::dbu_to_microns [expr { ([$slice0 xMin] + [$slice0 xMax]) / 2 }]]
set core_x [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set m7_offset [expr { fmod($centre - $core_x - $m7_step / 2.0, $m7_pitch) }]

# M8 and M9 carry the bump current alone, in pairs of 2 um straps (the
# kit's widest) 1 um apart, the spacing that the deck asks between long
# edges.
set mesh_width 2.0
set mesh_pitch 6.0
set mesh_offset 2.0
utl::info FLW 731 [format "M7 pairs every %.4f um from %.4f um, M8 and M9 pairs every %.2f um" \
  $m7_pitch [expr { $core_x + $m7_offset }] $mesh_pitch]

# top grid
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -nets {VDD VSS} -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_stripe -grid top -layer M6 -nets {VDD VSS} -width 0.288 -spacing 0.096 -pitch 2.16 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width $m7_width -pitch $m7_pitch -offset $m7_offset \
  -spacing [expr { $m7_step - $m7_width }]
add_pdn_stripe -grid top -layer M8 -width $mesh_width -pitch $mesh_pitch -offset $mesh_offset \
  -spacing [expr { $mesh_pitch / 2.0 - $mesh_width }]
add_pdn_stripe -grid top -layer M9 -width $mesh_width -pitch $mesh_pitch -offset $mesh_offset \
  -spacing [expr { $mesh_pitch / 2.0 - $mesh_width }]

# Via arrays get explicit cut pitches. The default arrays put V6 cuts
# 34 nm apart where the deck asks 45 nm, and V8 arrays break the GDS
# wire check.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# slices
# The top M7 straps drop onto the slices' M6 supply pins.
define_pdn_grid -name slices -macro -cells dds_slice -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.078 0.078}
