# stage timing in the functional mode, clocks propagated
set stage $::env(REPORT_STAGE)
switch $stage {
  cts {
    set database 4_cts.odb
  }
  grt {
    set database 5_1_grt.odb
  }
  route {
    set database 5_route.odb
  }
  default {
    utl::error FLW 961 "stage report: unknown stage $stage"
  }
}
set corners $::env(REPORT_CORNERS)
set report_name $::env(REPORTS_DIR)/${stage}_[join $corners _].rpt

# libraries by corner
set ::env(TYPICAL_LIB_FILES) [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(RESULTS_DIR)/$database

# parasitics
# the constraints are read between two estimates, because the port budgets
# need clock latencies and the output loads need parasitics made after them
proc load_parasitics {stage corners} {
  switch $stage {
    cts {
      estimate_parasitics -placement
    }
    grt {
      estimate_parasitics -global_routing
    }
    route {
      set spef $::env(RESULTS_DIR)/5_route.spef
      if {![file exists $spef]} {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::env(RCX_RULES)
        write_spef $spef
      }
      foreach corner $corners {
        read_spef -corner $corner $spef
      }
    }
  }
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
if {$stage eq "grt" && ![grt::have_routes]} {
  utl::error FLW 962 "stage report: $database holds no global route"
}
load_parasitics $stage $corners
set ::env(SDC_MODE) func
set ::clock_tree_built 1
read_sdc $::env(CLOCK_TREE_SDC)
load_parasitics $stage $corners

# cells, area and Vt
set block [ord::get_db_block]
set cells 0
set slvt 0
set hold_buffers 0
set clock_buffers 0
set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER} || [string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {[$master isFiller]} {
    continue
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
    set name [$inst getName]
    if {[regexp {(^|/)hold\d+$} $name]} {
      incr hold_buffers
    }
    if {[regexp {(^|/)(clkbuf|clkload|delaybuf|sram_clock_buffer|sram_clock_tap)} $name]} {
      incr clock_buffers
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1.0e6}]

# clock pins and latency
# every pin on the clock network counts for slew, tree cells and gates
# as well as register and SRAM clock pins
set clock_pins {}
foreach net [sta::find_all_clk_nets] {
  foreach iterm [$net getITerms] {
    lappend clock_pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
}
set register_pins [all_registers -clock_pins]
if {[llength $clock_pins] == 0 || [llength $register_pins] == 0} {
  utl::error FLW 963 "stage report: no clock network found"
}
set worst_slew 0.0
set worst_slew_pin ""
foreach pin $clock_pins {
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_slew_pin [get_full_name $pin]
  }
}

# a pin's arrival is the latest over the loaded corners for max and the
# earliest for min, so with slow and fast loaded the late figures are the
# slow corner's and the early ones the fast corner's
proc latency_range {pins property} {
  set values [lsort -real [lmap pin $pins {get_property $pin $property}]]
  set count [llength $values]
  return [format "%7.1f %7.1f %7.1f" [lindex $values 0] [lindex $values [expr {$count / 2}]] [lindex $values end]]
}
# macros are the SRAMs in the slice and the slices at the top
set macro_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
set macro_pins {}
set flop_pins {}
foreach pin $register_pins {
  if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} {
    lappend macro_pins $pin
  } else {
    lappend flop_pins $pin
  }
}

set report [open $report_name w]
puts $report "summary ($stage, func mode, corners $corners)"
foreach corner $corners {
  puts $report [format "  %-34s %10.1f ps" "setup WNS $corner" [sta::worst_slack -corner $corner -max]]
  puts $report [format "  %-34s %10.1f ps" "setup TNS $corner" [sta::total_negative_slack -corner $corner -max]]
  puts $report [format "  %-34s %10.1f ps" "hold WNS $corner" [sta::worst_slack -corner $corner -min]]
  puts $report [format "  %-34s %10.1f ps" "hold TNS $corner" [sta::total_negative_slack -corner $corner -min]]
  puts $report [format "  %-34s %10.1f ps" "mean register latency $corner" [mean_clock_arrival core_clk $corner]]
}
puts $report "  clock latency (ps)                    min  median     max"
puts $report "    registers, late                [latency_range $flop_pins arrival_max_rise]"
puts $report "    registers, early               [latency_range $flop_pins arrival_min_rise]"
puts $report "    macro clock pins, late         [latency_range $macro_pins arrival_max_rise]"
puts $report "    macro clock pins, early        [latency_range $macro_pins arrival_min_rise]"
puts $report [format "  %-34s %10.1f ps (%s)" "worst clock pin slew" $worst_slew $worst_slew_pin]
puts $report [format "  %-34s %10d" "clock network pins" [llength $clock_pins]]
puts $report [format "  %-34s %10d" "register clock pins" [llength $register_pins]]
puts $report [format "  %-34s %10d" "standard cells" $cells]
puts $report [format "  %-34s %10.1f %%" "SLVT share" [expr {100.0 * $slvt / max(1, $cells)}]]
puts $report [format "  %-34s %10d" "hold buffers" $hold_buffers]
puts $report [format "  %-34s %10d" "clock tree cells" $clock_buffers]
puts $report [format "  %-34s %10.1f um2" "cell area" $cell_area]
puts $report [format "  %-34s %10.1f %%" "utilization" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
puts $report ""
close $report

foreach corner $corners {
  report_clock_latency -scenes $corner >> $report_name
  report_clock_skew -setup -scenes $corner >> $report_name
  report_clock_skew -hold -scenes $corner >> $report_name
}
foreach corner $corners {
  report_checks -path_delay max -corner $corner -group_path_count 10 -format summary >> $report_name
  report_checks -path_delay min -corner $corner -group_path_count 10 -format summary >> $report_name
}
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report_name
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report_name
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_name
