# ECO on the routed database
set corners {slow fast}
set input $::env(RESULTS_DIR)/$::env(ECO_INPUT)
set output $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
set stem [file rootname $output]
set reports $::env(REPORTS_DIR)/[file tail $stem]
set step $::env(ECO_STEP)
set start [clock seconds]

# libraries by corner
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}

proc read_parasitics {spef} {
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
}

# A line of figures for each corner in the mode loaded, and the pins that
# break a slew or capacitance limit.
proc report_figures {label report} {
  set channel [open $report a]
  puts $channel $label
  foreach corner $::corners {
    puts $channel [format "  %-34s %10.1f ps" "setup WNS $corner" [sta::worst_slack -corner $corner -max]]
    puts $channel [format "  %-34s %10.1f ps" "setup TNS $corner" [sta::total_negative_slack -corner $corner -max]]
    puts $channel [format "  %-34s %10.1f ps" "hold WNS $corner" [sta::worst_slack -corner $corner -min]]
    puts $channel [format "  %-34s %10.1f ps" "hold TNS $corner" [sta::total_negative_slack -corner $corner -min]]
  }
  puts $channel [format "  %-34s %10d" "slew violations" [sta::max_slew_violation_count]]
  puts $channel [format "  %-34s %10d" "capacitance violations" [sta::max_capacitance_violation_count]]
  close $channel
  report_check_types -max_slew -max_capacitance -violators >> $report
  utl::info FLW 971 [format "eco %s: hold WNS %.1f ps (slow), %.1f ps (fast), setup WNS %.1f ps (slow), %d slew and %d capacitance violations" \
    $label [sta::worst_slack -corner slow -min] [sta::worst_slack -corner fast -min] \
    [sta::worst_slack -corner slow -max] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# constraints
# The constraints are read between two loads of the parasitics, because
# the port budgets need clock latencies and the output loads need
# parasitics made after them.
proc read_constraints {mode spef} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  set ::clock_tree_built 1
  read_parasitics $spef
  set ::env(SDC_MODE) $mode
  read_sdc $::env(CLOCK_TREE_SDC)
  read_parasitics $spef
}

if {$step ni {report repair}} {
  utl::error FLW 972 "eco: unknown step $step"
}

# report in one mode
if {$step eq "report"} {
  set stage $::env(ECO_REPORT_STAGE)
  set mode $::env(ECO_REPORT_MODE)
  switch $stage {
    before {
      set database $input
      set spef ${stem}_input.spef
    }
    after {
      set database $output
      set spef $stem.spef
    }
    default {
      utl::error FLW 970 "eco: unknown report stage $stage"
    }
  }
  # Extraction never shares a session with the router. Once
  # extract_parasitics has run, detailed_route no longer takes the
  # existing wires as routed (97,189 violations at 20% of its first pass,
  # against 12 without it), so the repair reads the SPEF written here.
  read_db $database
  if {![file exists $spef]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
  }
  read_constraints $mode $spef
  set report ${reports}_${stage}_$mode.rpt
  file delete $report
  report_figures "$stage the ECO, $mode mode" $report
  report_checks -path_delay min -corner fast -group_path_count 20 -format end >> $report
  report_checks -path_delay max -corner slow -group_path_count 20 -format end >> $report
  exit
}

# the routed database and its parasitics
# The repair works in the flow's own mode, which leaves the scan enables
# free, so that the shift paths are repaired.
if {![file exists ${stem}_input.spef]} {
  utl::error FLW 973 "eco: ${stem}_input.spef is missing, so no report before the ECO has run"
}
read_db $input
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
read_constraints flow ${stem}_input.spef
set report $reports.rpt
file delete $report
report_figures "before the ECO, flow mode" $report

# snapshot
# Every cell's place and master, every net's pins and every net's guides,
# so that the nets to route again can be found once the repair and the
# placer have run.
proc guide_list {net} {
  lmap guide [$net getGuides] {
    set box [$guide getBox]
    set via_layer [$guide getViaLayer]
    list [[$guide getLayer] getName] [expr {$via_layer eq "NULL" ? "" : [$via_layer getName]}] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]
  }
}
proc pin_list {net} {
  lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]
}
set cells_before {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} {
    dict set cells_before [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
}
set nets_before {}
set guides_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [pin_list $net]
    dict set guides_before [$net getName] [guide_list $net]
  }
}

# repair
# Slew and capacitance are repaired on global-route estimates of every
# net, to margins that cover the extracted RC those estimates fall short
# of. On the extracted parasitics alone, each net that the repair touched
# lost its parasitics (EST-0027) and the long channel nets kept their
# slew. Hold is repaired on the extracted parasitics, up to a buffer cap
# (percent of the cells) at which repair_timing stops with an error. A
# second round on a database that an ECO has routed must leave design out
# of ECO_REPAIRS, because the estimates there stop at nets whose guides
# the incremental global route wrote (RSZ-0074).
# Each repair runs only where the extraction shows a miss. With margins
# on the estimates, a design repair on a clean database still resized and
# added cells, and the route round them then stopped at a pin left
# without access (DRT-1231, run top-cand-1).
set design_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
set hold_miss [expr {min([sta::worst_slack -corner slow -min], [sta::worst_slack -corner fast -min]) < 0.0}]
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental
if {"design" in $::env(ECO_REPAIRS) && $design_misses > 0} {
  estimate_parasitics -global_routing
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
  read_parasitics ${stem}_input.spef
}
if {"hold" in $::env(ECO_REPAIRS) && $hold_miss} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent $::env(ECO_MAX_BUFFER_PERCENT)
}
report_figures "after the repair, flow mode" $report

# placement
# The incremental placer legalizes the new and resized cells within
# ECO_DISPLACEMENT (um) and moves few others (38 at the top). A window of
# 6 by 2 um found no site for seven of the top's new cells among the
# crowded shift paths (DPL-0036).
detailed_placement -incremental -max_displacement $::env(ECO_DISPLACEMENT)

# orientation
# The incremental placer leaves a new cell as repair put it (R0), also in
# a flipped row, where its supply pins then lie on the other rails (the
# top's final report stopped on 14 such buffers with PSM-0069). Each cell
# takes its row's orientation, or its mirror image about the y axis, in place.
set row_orients [dict create]
foreach row [$block getRows] {
  dict set row_orients [[$row getBBox] yMin] [$row getOrient]
}
set flipped 0
foreach inst [$block getInsts] {
  if {[$inst isBlock] || ![$inst isPlaced]} {
    continue
  }
  set y [lindex [$inst getLocation] 1]
  if {![dict exists $row_orients $y]} {
    continue
  }
  set orient [$inst getOrient]
  if {[dict get $row_orients $y] eq "MX"} {
    set fixed [dict get {R0 MX MY R180 MX MX R180 R180} $orient]
  } else {
    set fixed [dict get {R0 R0 MY MY MX R0 R180 MY} $orient]
  }
  # setOrient keeps the origin, not the lower-left corner
  if {$fixed ne $orient} {
    set location [$inst getLocation]
    $inst setOrient $fixed
    $inst setLocation {*}$location
    incr flipped
  }
}
utl::info FLW 979 "eco: $flipped cells turned to their row's orientation"
check_placement -verbose

# changed nets
# A net is routed again when a cell on it is new, resized or moved, or
# when its pins changed. Every other wire stays as it was.
set added 0
set hold_added 0
set resized 0
set moved 0
set changed_nets {}
set changed_boxes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr added
    if {[regexp {^hold\d+$} $name]} {
      incr hold_added
    }
  } else {
    lassign [dict get $cells_before $name] location orient master
    if {$master ne [[$inst getMaster] getName]} {
      incr resized
    } elseif {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
      incr moved
    } else {
      continue
    }
  }
  lappend changed_boxes [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] 1
    }
  }
}

# neighbours
# A new or moved cell can take the only access point of a pin next to it,
# and the router then stops (DRT-1231 on an untouched flop's SE pin, run
# top-cand-1). The signal nets of every cell within 1 um of a changed cell
# are therefore routed again too. Clock nets keep their wires, since
# rerouting them moved capture clocks by about 8 ps (run eco-4).
set halo [expr {[$block getDbUnitsPerMicron]}]
set clock_nets {}
foreach net [sta::find_all_clk_nets] {
  dict set clock_nets [$net getName] 1
}
set bin [expr {5 * $halo}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  for {set i [expr {[$box xMin] / $bin}]} {$i <= [$box xMax] / $bin} {incr i} {
    for {set j [expr {[$box yMin] / $bin}]} {$j <= [$box yMax] / $bin} {incr j} {
      lappend bins($i,$j) $inst
    }
  }
}
set neighbours 0
foreach box $changed_boxes {
  set x_min [expr {[$box xMin] - $halo}]
  set y_min [expr {[$box yMin] - $halo}]
  set x_max [expr {[$box xMax] + $halo}]
  set y_max [expr {[$box yMax] + $halo}]
  for {set i [expr {$x_min / $bin}]} {$i <= $x_max / $bin} {incr i} {
    for {set j [expr {$y_min / $bin}]} {$j <= $y_max / $bin} {incr j} {
      if {![info exists bins($i,$j)]} {
        continue
      }
      foreach inst $bins($i,$j) {
        set other [$inst getBBox]
        if {[$other xMax] < $x_min || [$other xMin] > $x_max || [$other yMax] < $y_min || [$other yMin] > $y_max} {
          continue
        }
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net isSpecial] || [dict exists $clock_nets [$net getName]] \
            || [dict exists $changed_nets [$net getName]]} {
            continue
          }
          dict set changed_nets [$net getName] 1
          incr neighbours
        }
      }
    }
  }
}
utl::info FLW 978 "eco: $neighbours nets of cells beside changed cells routed again"
set cells_after 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} {
    incr cells_after
  }
}
set removed [expr {[dict size $cells_before] + $added - $cells_after}]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [dict exists $changed_nets $name]} {
    continue
  }
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [pin_list $net]} {
    dict set changed_nets $name 1
  }
}
foreach name [dict keys $changed_nets] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 974 "eco: $added cells added, $removed removed, $resized resized, $moved moved, [dict size $changed_nets] nets routed again"

# routing
# An untouched net keeps the guides that its wires were routed on. Any
# that the incremental global route rewrote are put back as they were.
global_route -end_incremental
set guides_restored 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [dict exists $changed_nets $name] || ![dict exists $guides_before $name]} {
    continue
  }
  if {[guide_list $net] eq [dict get $guides_before $name]} {
    continue
  }
  incr guides_restored
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  foreach guide [dict get $guides_before $name] {
    lassign $guide layer via_layer x_min y_min x_max y_max congested jumper on_term
    set via [expr {$via_layer eq "" ? "NULL" : [$tech findLayer $via_layer]}]
    set restored [odb::dbGuide_create $net [$tech findLayer $layer] $via [odb::new_Rect $x_min $y_min $x_max $y_max] $congested]
    $restored setIsJumper $jumper
    $restored setIsConnectedToTerm $on_term
  }
}
utl::info FLW 975 "eco: guides of $guides_restored untouched nets put back"

# With no net changed the router is not run, and the routing stays the
# flow's own.
set drc_report ${reports}_drc.rpt
set router_violations 0
if {[dict size $changed_nets] > 0} {
  set route_args [list -output_drc $drc_report -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
  if {[info exists ::env(OR_SEED)]} {
    lappend route_args -or_seed $::env(OR_SEED)
  }
  file delete $drc_report
  detailed_route {*}$route_args
  if {![file exists $drc_report]} {
    utl::error FLW 976 "eco: the router wrote no report $drc_report"
  }
  set channel [open $drc_report]
  set router_violations [regexp -all -line {^violation type:} [read $channel]]
  close $channel
}

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $output

set channel [open $report a]
puts $channel "the ECO"
puts $channel [format "  %-34s %10d" "cells added" $added]
puts $channel [format "  %-34s %10d" "hold buffers added" $hold_added]
puts $channel [format "  %-34s %10d" "cells removed" $removed]
puts $channel [format "  %-34s %10d" "cells resized" $resized]
puts $channel [format "  %-34s %10d" "cells moved" $moved]
puts $channel [format "  %-34s %10d" "nets routed again" [dict size $changed_nets]]
puts $channel [format "  %-34s %10d" "untouched nets with guides put back" $guides_restored]
if {[dict size $changed_nets] > 0} {
  puts $channel [format "  %-34s %10d" "router violations" $router_violations]
} else {
  puts $channel [format "  %-34s %10s" "router violations" "not routed"]
}
puts $channel [format "  %-34s %10d s" "runtime" [expr {[clock seconds] - $start}]]
close $channel
if {$router_violations > 0} {
  utl::error FLW 977 "eco: $router_violations router violations remain, see $drc_report"
}
