set check_work [expr {[info exists ::env(CHECK_WORK)] ? $::env(CHECK_WORK) : "build/checks/flat"}]
set sta_recovery_removal_checks_enabled 1
source [file join [file dirname [info script]] flat_timing_load.tcl]
if {$flat_level ni {flat top}} {
  flat_stop "flat timing reads the chip flat or the top on the slice views, not TIMING_LEVEL $flat_level"
}

# port budget reference
set reference [lsearch -inline -glob [array names ::clock_arrival::chosen] core_clk,*]
if {$reference eq ""} {
  flat_stop "the constraints chose no reference register for the core_clk port budgets"
}
puts [format "core_clk port budgets count from %s, mean clock arrival %.1f ps" \
  [lindex [split $reference ,] 1] [mean_clock_arrival core_clk]]

if {$flat_level eq "top"} {
  source [file join [file dirname [info script]] flat_timing_boundary.tcl]
  if {[llength $flat_failures]} {
    exit 1
  }
  puts "flat timing $flat_mode $flat_corner on the views: pass"
  exit 0
}

set report $check_work/${flat_mode}_${flat_corner}.rpt

# registers without a clock
# the spare flops' clock pins are tied low until a metal fix uses them,
# so they are counted apart and every other unclocked pin fails
set unclocked [flat_output check_setup check_setup -verbose -no_clock]
if {[regexp {There (?:is|are) (\d+) unclocked} $unclocked -> count]} {
  set pins [lmap line [regexp -all -inline -line {^  \S+$} $unclocked] {string trim $line}]
  if {[llength $pins] != $count} {
    flat_stop "check_setup: $count unclocked pins announced and [llength $pins] listed"
  }
  set spares [lsearch -all -inline -regexp $pins {(^|/)spare_[^/]+/[^/]+$}]
  set others [lsearch -all -inline -not -regexp $pins {(^|/)spare_[^/]+/[^/]+$}]
  if {[llength $others]} {
    flat_fail "[llength $others] register clock pins without a clock: [lindex $others 0]"
  }
  puts "flat timing $flat_mode $flat_corner: [llength $spares] spare flop clock pins unclocked"
} elseif {[string trim $unclocked] ne ""} {
  flat_stop "check_setup: unread output '[string range [string trim $unclocked] 0 200]'"
}

# slack
# a check with no timed path fails as unmeasured
proc worst_path {side} {
  set worst ""
  foreach end [find_timing_paths -path_delay $side -group_path_count 1] {
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  if {$worst eq ""} {
    flat_fail "$::flat_mode $::flat_corner: no $side path found"
    return [list - - -]
  }
  list [format %.1f [get_property $worst slack]] [get_full_name [get_property $worst startpoint]] \
    [get_full_name [get_property $worst endpoint]]
}

set summary [list SUMMARY $flat_mode $flat_corner]
foreach {check side} {setup max hold min} {
  lassign [worst_path $side] slack from to
  set tns [flat_ps [sta::total_negative_slack_cmd $side]]
  lappend summary $check $slack $tns $from $to
  if {$slack ne "-" && $slack < 0} {
    flat_fail "$flat_mode $flat_corner $check WNS $slack ps, TNS $tns ps, worst path $from to $to"
  }
}

# within each slice copy, to set against the slice's own sign-off
set within {}
set registers [all_registers -edge_triggered -cells]
foreach copy $slice_copies {
  set cells [lmap cell $registers {
    expr {[string match $copy/* [get_full_name $cell]] ? $cell : [continue]}
  }]
  set row [list $copy]
  foreach side {max min} {
    set worst ""
    foreach end [find_timing_paths -path_delay $side -from $cells -to $cells -group_path_count 1] {
      if {$worst eq "" || [get_property $end slack] < $worst} {
        set worst [get_property $end slack]
      }
    }
    lappend row [expr {$worst eq "" ? "-" : [format %.1f $worst]}]
  }
  lappend within $row
}

set channel [open $report w]
puts $channel "flat timing, mode $flat_mode, corner $flat_corner"
puts $channel "slice netlist $slice_netlist, parasitics $slice_spef"
puts $channel "top netlist $top_netlist, parasitics $top_spef"
puts $channel [lrange $summary 1 end]
puts $channel "within each slice copy, setup and hold (ps)"
foreach row $within {
  puts $channel [join $row \t]
}
close $channel
report_checks -path_delay max -format end -group_path_count 20 >> $report
report_checks -path_delay min -format end -group_path_count 20 >> $report
report_checks -path_delay max -format full_clock_expanded -fields {capacitance slew fanout} -digits 1 >> $report
report_checks -path_delay min -format full_clock_expanded -fields {capacitance slew fanout} -digits 1 >> $report

source [file join [file dirname [info script]] flat_timing_boundary.tcl]

puts [join $summary \t]
foreach row $within {
  puts [join [list WITHIN $flat_mode $flat_corner {*}$row] \t]
}
if {[llength $flat_failures]} {
  exit 1
}
puts "flat timing $flat_mode $flat_corner: pass"
