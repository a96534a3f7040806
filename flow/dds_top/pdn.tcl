set block [ord::get_db_block]
foreach name {u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7} {
  if { [$block findInst $name] eq "NULL" } {
    utl::error FLW 730 "slice $name not found"
  }
}

# supplies
# Slices 4 to 7 take VDD_SW on their VDD pins. Every top cell, the
# channels inside the switched rectangle included, stays on VDD.
foreach {name type} {VDD POWER VDD_SW POWER VSS GROUND} {
  if { [$block findNet $name] eq "NULL" } {
    set net [odb::dbNet_create $block $name]
    $net setSpecial
    $net setSigType $type
  }
}
add_global_connection -net VDD_SW -inst_pattern {^u_slice[4-7]$} -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern {^(?!u_slice[4-7]$).*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_SW

# strap pitch
# The M7 and M9 pitch is a tenth of the slice column pitch and the M8 pitch
# a tenth of the row pitch, so the straps lie at the same place on every
# slice. Each pitch holds VDD, VSS and VDD_SW a third of a pitch apart.
# switched_grid.tcl later cuts VDD_SW back to the switched slices.
proc origin { name axis } {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  if { $axis eq "x" } {
    return [ord::dbu_to_microns [$box xMin]]
  }
  return [ord::dbu_to_microns [$box yMin]]
}
set x_pitch [expr { ([origin u_slice5 x] - [origin u_slice4 x]) / 10.0 }]
set y_pitch [expr { ([origin u_slice6 y] - [origin u_slice4 y]) / 10.0 }]
set x_third [expr { floor($x_pitch / 3.0 / 0.008) * 0.008 }]
set y_third [expr { floor($y_pitch / 3.0 / 0.008) * 0.008 }]
set x_offset [expr { fmod([origin u_slice0 x], $x_pitch) + 1.0 }]
set y_offset [expr { fmod([origin u_slice0 y], $y_pitch) + 1.0 }]
utl::info FLW 731 [format "strap pitch %.4f x %.4f um, thirds %.3f and %.3f um" \
  $x_pitch $y_pitch $x_third $y_third]

set m7_width 0.544
set m8_width 1.6
set m9_width 1.6
set supplies {VDD VSS VDD_SW}

# top grid
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -nets {VDD VSS} -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_stripe -grid top -layer M6 -nets {VDD VSS} -width 0.288 -spacing 0.096 -pitch 2.16 -offset 0.513
add_pdn_stripe -grid top -layer M7 -nets $supplies -width $m7_width -pitch $x_pitch \
  -offset $x_offset -spacing [expr { $x_third - $m7_width }]
add_pdn_stripe -grid top -layer M8 -nets $supplies -width $m8_width -pitch $y_pitch \
  -offset $y_offset -spacing [expr { $y_third - $m8_width }]
add_pdn_stripe -grid top -layer M9 -nets $supplies -width $m9_width -pitch $x_pitch \
  -offset $x_offset -spacing [expr { $x_third - $m9_width }]

# Via arrays get explicit cut pitches. The default arrays put V6 cuts
# 34 nm apart where 45 nm is needed, and V8 arrays break the GDS wire
# checks.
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
