# placed timing at SS in the functional mode, with ideal clocks
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb
set ::env(SDC_MODE) func
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] layer_rc.tcl]
estimate_parasitics -placement

# supplies and legality
foreach net {VDD VSS VDD_SW} {
  check_power_grid -net $net
}
check_placement -verbose

# cells, area and Vt
set block [ord::get_db_block]
set cells 0
set slvt 0
set cell_area 0.0
set tap_area 0.0
set slice_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / 1e6 }]
  if { [$master isBlock] } {
    set slice_area [expr { $slice_area + $area }]
  } elseif { [$master getType] eq "CORE_WELLTAP" } {
    set tap_area [expr { $tap_area + $area }]
  } else {
    incr cells
    set cell_area [expr { $cell_area + $area }]
    if { [string match *_SL [$master getName]] } {
      incr slvt
    }
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr { $row_area + double([$box dx]) * [$box dy] / 1e6 }]
}

# The core is L-shaped, so its area comes from the polygon's corners and
# not from its bounding box.
set points [[$block getCoreAreaPolygon] getPoints]
set twice 0.0
for { set i 0 } { $i < [$points size] } { incr i } {
  set a [$points get $i]
  set b [$points get [expr { ($i + 1) % [$points size] }]]
  set twice [expr { $twice + double([$a getX]) * [$b getY] - double([$b getX]) * [$a getY] }]
}
set core_area [expr { abs($twice) / 2e6 }]

set report [open $::env(REPORTS_DIR)/placed_timing.rpt w]
puts $report "summary (func mode, SS corner, placement parasitics, ideal clocks)"
foreach clock {core_clk fabric_clk test_clk} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 -path_group $clock]
  if { $paths eq {} } {
    puts $report [format "  %-28s %10s" "$clock setup WNS" "no paths"]
    continue
  }
  set slack [get_property [lindex $paths 0] slack]
  set period [sta::time_sta_ui [[sta::find_clock $clock] period]]
  puts $report [format "  %-28s %10.1f ps (%.1f%% of %.2f ps)" "$clock setup WNS" $slack \
    [expr { 100.0 * $slack / $period }] $period]
}
puts $report [format "  %-28s %10.1f ps" "setup TNS" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $report [format "  %-28s %10d" "top cells" $cells]
puts $report [format "  %-28s %10.1f %%" "SLVT share" [expr { 100.0 * $slvt / max(1, $cells) }]]
puts $report [format "  %-28s %10.1f um2" "top cell area" $cell_area]
puts $report [format "  %-28s %10.1f um2" "tap area" $tap_area]
puts $report [format "  %-28s %10.1f um2" "slice area" $slice_area]
puts $report [format "  %-28s %10.1f um2" "row area outside slices" $row_area]
puts $report [format "  %-28s %10.1f um2" "core area (L-shaped)" $core_area]
puts $report [format "  %-28s %10.1f %%" "top cells over rows" [expr { 100.0 * $cell_area / $row_area }]]
puts $report [format "  %-28s %10.1f %%" "utilization of the core" \
  [expr { 100.0 * ($cell_area + $tap_area + $slice_area) / $core_area }]]
puts $report ""
close $report

report_checks -path_delay max -group_path_count 20 -format summary >> $::env(REPORTS_DIR)/placed_timing.rpt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew} -digits 1 \
  >> $::env(REPORTS_DIR)/placed_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(REPORTS_DIR)/placed_timing.rpt
