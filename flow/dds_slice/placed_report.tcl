# placed timing at SS in the functional mode, with ideal clocks
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb
set ::env(SDC_MODE) func
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# supplies and legality
check_power_grid -net VDD
check_power_grid -net VSS
check_placement -verbose

# cells, area and Vt
set block [ord::get_db_block]
set cells 0
set slvt 0
set macros 0
set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER} || [string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1.0e6}]

set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set period [sta::time_sta_ui [[sta::find_clock core_clk] period]]

set report [open $::env(REPORTS_DIR)/placed_timing.rpt w]
puts $report "summary (func mode, SS corner, placement parasitics, ideal clocks)"
puts $report [format "  %-28s %10.1f ps" "setup WNS" $wns]
puts $report [format "  %-28s %10.1f ps" "setup TNS" $tns]
puts $report [format "  %-28s %10.1f %%" "WNS as share of period" [expr {100.0 * $wns / $period}]]
puts $report [format "  %-28s %10.1f ps" "hold WNS" $hold]
puts $report [format "  %-28s %10d" "standard cells" $cells]
puts $report [format "  %-28s %10d" "macros" $macros]
puts $report [format "  %-28s %10.1f %%" "SLVT share" [expr {100.0 * $slvt / max(1, $cells)}]]
puts $report [format "  %-28s %10.1f um2" "cell area" $cell_area]
puts $report [format "  %-28s %10.1f um2" "macro area" $macro_area]
puts $report [format "  %-28s %10.1f um2" "core area" $core_area]
puts $report [format "  %-28s %10.1f %%" "utilization" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
puts $report ""
close $report

report_checks -path_delay max -group_path_count 20 -format summary >> $::env(REPORTS_DIR)/placed_timing.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 1 \
  >> $::env(REPORTS_DIR)/placed_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(REPORTS_DIR)/placed_timing.rpt
