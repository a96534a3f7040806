proc compare_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc compare_stop {message} {
  puts "FAIL $message"
  exit 1
}

proc compare_output {what args} {
  sta::redirect_string_begin
  set code [catch {uplevel #0 $args} message]
  set output [sta::redirect_string_end]
  if {$code} {
    compare_stop "$what: $message"
  }
  return $output
}

# settings
set side [compare_setting COMPARE_SIDE estimate]
set work [compare_setting COMPARE_WORK build/estimate]
set signoff_run [compare_setting COMPARE_SIGNOFF build/signoff/dds_top]
set mode [compare_setting COMPARE_MODE scan_shift]
set count [compare_setting COMPARE_COUNT 60]
set tolerance [compare_setting COMPARE_TOLERANCE 5.0]
set reference $work/signoff_hold_$mode.tsv
if {$side ni {signoff estimate}} {
  compare_stop "COMPARE_SIDE is $side, not signoff or estimate"
}
if {$mode ni {func func_swoff mbist scan_shift}} {
  compare_stop "COMPARE_MODE is $mode, not func, func_swoff, mbist or scan_shift"
}
file mkdir $work

# libraries
# the flow's lists, every Vt at both corners, with the slice's view of the
# corner beside the typical SRAM views
set flow_home [compare_setting FLOW_HOME /opt/orfs/flow]
set kit_libs $flow_home/platforms/asap7/lib/NLDM
set views [compare_setting SRAM_VIEWS build/views]
set slice_views [compare_setting SLICE_VIEWS build/views/dds_slice]
proc corner_libraries {kit_corner view} {
  set files {}
  foreach vt {L R SL} {
    foreach name [list AO_${vt}VT_${kit_corner}_nldm_211120.lib.gz INVBUF_${vt}VT_${kit_corner}_nldm_220122.lib.gz \
        OA_${vt}VT_${kit_corner}_nldm_211120.lib.gz SIMPLE_${vt}VT_${kit_corner}_nldm_211120.lib.gz \
        SEQ_${vt}VT_${kit_corner}_nldm_220123.lib] {
      lappend files $::kit_libs/asap7sc7p5t_$name
    }
  }
  lappend files $::views/fakeram_256x64.lib $::views/fakeregfile_64x64.lib $::slice_views/dds_slice_$view.lib
  return $files
}
set corners [expr {$side eq "signoff" ? {fast} : {slow fast}}]
define_corners {*}$corners
suppress_message STA 1212
foreach corner $corners {
  foreach file [corner_libraries [dict get {slow SS fast FF} $corner] $corner] {
    if {![file readable $file]} {
      compare_stop "$file is missing"
    }
    compare_output "read_liberty $file" read_liberty -corner $corner $file
  }
}

# timing terms of one endpoint
# the terms come from the report's path points, the slack from the path
# itself, at full precision
proc endpoint_terms {pin} {
  set ends [find_timing_paths -path_delay min -corner fast -to $pin]
  if {[llength $ends] != 1} {
    return {}
  }
  set slack [get_property [lindex $ends 0] slack]
  set text [compare_output "report_checks -to $pin" report_checks -path_delay min -corner fast -to $pin -format json]
  set launch_at [string first {"source_clock_path"} $text]
  set data_at [string first {"source_path"} $text]
  set capture_at [string first {"target_clock_path"} $text]
  set end_at [string first {"data_arrival_time"} $text]
  if {$launch_at < 0 || $data_at < $launch_at || $capture_at < $data_at || $end_at < $capture_at} {
    return {}
  }
  set launch [lindex [regexp -all -inline {"arrival": ([-0-9.e+]+)} [string range $text $launch_at $data_at]] end]
  set capture [lindex [regexp -all -inline {"arrival": ([-0-9.e+]+)} [string range $text $capture_at $end_at]] end]
  if {![regexp {"data_arrival_time": ([-0-9.e+]+)} $text -> arrival] || ![regexp {"crpr": ([-0-9.e+]+)} $text -> crpr] ||
      ![regexp {"margin": ([-0-9.e+]+)} $text -> margin] || $launch eq "" || $capture eq ""} {
    return {}
  }
  set terms [list $slack]
  foreach value [list $launch [expr {$arrival - $launch}] $capture $crpr $margin] {
    lappend terms [sta::time_sta_ui $value]
  }
  return $terms
}

proc terms_text {terms} {
  join [lmap value $terms { format %.2f $value }] \t
}

# sign-off session
# sign-off's layout and extraction, one corner, as sign-off times them
if {$side eq "signoff"} {
  set database [compare_setting COMPARE_SIGNOFF_DB $signoff_run/layout/final.odb]
  set spef $signoff_run/parasitics/FF.spef
  set hold_report $signoff_run/timing/$mode/FF/hold.rpt
  foreach file [list $database $spef $hold_report] {
    if {![file readable $file]} {
      compare_stop "$file is missing"
    }
  }
  read_db $database
  compare_output "read_spef $spef" read_spef $spef
  set ::env(SDC_MODE) $mode
  set ::env(SIGNOFF_MODE) $mode
  set ::env(SIGNOFF_CORNER) FF
  set ::env(SIGNOFF_ROLE) fast
  set ::clock_tree_built 1
  read_sdc constraints/dds_top.sdc
  set_propagated_clock [all_clocks]
  compare_output "read_spef $spef" read_spef $spef

  # worst endpoints
  set ends [find_timing_paths -path_delay min -corner fast -group_path_count $count -endpoint_path_count 1]
  set ends [lsort -command {apply {{a b} {
    expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}
  }}} $ends]
  set ends [lrange $ends 0 [expr {$count - 1}]]
  if {[llength $ends] < $count} {
    compare_stop "only [llength $ends] hold endpoints found, $count wanted"
  }

  # the session must give sign-off's own worst hold slack
  set channel [open $hold_report]
  set text [read $channel]
  close $channel
  if {![regexp -line {^\s+(-?[0-9.]+)\s+slack \((VIOLATED|MET)\)$} $text -> signoff_worst]} {
    compare_stop "$hold_report: no slack line"
  }
  set worst [get_property [lindex $ends 0] slack]
  set signoff_worst [sta::time_sta_ui [expr {$signoff_worst * 1e-9}]]
  if {abs($worst - $signoff_worst) > 0.1} {
    compare_stop [format "worst hold slack %.2f ps here, %.2f ps in %s" $worst $signoff_worst $hold_report]
  }

  # each later search frees these paths, so only their names are kept
  set pins [lmap end $ends { get_full_name [get_property $end endpoint] }]
  set channel [open $reference.new w]
  foreach pin $pins {
    set terms [endpoint_terms [sta::find_pin $pin]]
    if {$terms eq ""} {
      compare_stop "$pin: path report not read"
    }
    puts $channel "$pin\t[terms_text $terms]"
  }
  close $channel
  file rename -force $reference.new $reference
  puts [format "sign-off hold at FF, %s: %d endpoints, worst %.2f ps as in %s, written to %s" \
    $mode $count $worst $hold_report $reference]
  exit 0
}

# estimate session
set database [compare_setting COMPARE_DB build/orfs/dds_top/results/asap7/dds_top/base/5_1_grt.odb]
set estimate [compare_setting COMPARE_ESTIMATE global_routing]
set rc_files [compare_setting COMPARE_RC flow/common/parasitics.tcl]
set clock_layer [compare_setting COMPARE_CLOCK_LAYER ""]
if {$estimate ni {placement global_routing}} {
  compare_stop "COMPARE_ESTIMATE is $estimate, not placement or global_routing"
}
foreach file [concat [list $database $reference] $rc_files] {
  if {![file readable $file]} {
    compare_stop "$file is missing"
  }
}
read_db $database
# files that the parasitics script writes, one folder for each kind of run
set ::env(OBJECTS_DIR) $work/[file rootname [file tail $database]]_${estimate}_$mode
file mkdir $::env(OBJECTS_DIR)
if {$estimate eq "global_routing" && ![grt::have_routes]} {
  compare_stop "$database holds no global route"
}
foreach file $rc_files {
  if {[catch {source $file} message]} {
    compare_stop "$file: $message"
  }
}
if {$clock_layer ne ""} {
  set_wire_rc -clock -layer $clock_layer
}
estimate_parasitics -$estimate

# constraints, between two estimates as in the flow's reports
set ::env(SDC_MODE) $mode
set ::clock_tree_built 1
read_sdc constraints/dds_top.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -$estimate

# each sign-off endpoint against the estimate
set channel [open $reference]
set lines [split [string trim [read $channel]] "\n"]
close $channel
if {[llength $lines] == 0} {
  compare_stop "$reference is empty"
}
puts "estimate $estimate on $database, parasitics from $rc_files, mode $mode, fast corner"
puts "columns: sign-off slack, estimate slack, difference, then the estimate less sign-off in launch latency, data delay, capture latency, CRPR and hold time (ps)"
set differences {}
set over {}
set largest 0.0
set largest_pin ""
foreach line $lines {
  set fields [split $line \t]
  if {[llength $fields] != 7} {
    compare_stop "$reference: unread line '$line'"
  }
  set pin [lindex $fields 0]
  set signoff_terms [lrange $fields 1 end]
  set design_pin [sta::find_pin $pin]
  if {$design_pin eq "NULL"} {
    compare_stop "$pin is not in $database"
  }
  set terms [endpoint_terms $design_pin]
  if {$terms eq ""} {
    compare_stop "$pin: no hold path in the estimate"
  }
  set difference [expr {[lindex $terms 0] - [lindex $signoff_terms 0]}]
  lappend differences $difference
  set parts [lmap ours [lrange $terms 1 end] theirs [lrange $signoff_terms 1 end] { format %6.1f [expr {$ours - $theirs}] }]
  puts [format "%8.2f %8.2f %7.2f  %s  %s" [lindex $signoff_terms 0] [lindex $terms 0] $difference [join $parts " "] $pin]
  if {abs($difference) > $tolerance} {
    lappend over $pin
  }
  if {abs($difference) > abs($largest)} {
    set largest $difference
    set largest_pin $pin
  }
}

set total 0.0
foreach difference $differences {
  set total [expr {$total + $difference}]
}
set mean [expr {$total / [llength $differences]}]
puts [format "SUMMARY %d endpoints, estimate less sign-off: mean %.2f ps, largest %.2f ps, %d beyond %.1f ps" \
  [llength $differences] $mean $largest [llength $over] $tolerance]
if {[llength $over]} {
  puts [format "FAIL %d of %d endpoints differ from sign-off by more than %.1f ps, the largest by %.2f ps at %s" \
    [llength $over] [llength $differences] $tolerance $largest $largest_pin]
  exit 1
}
puts "estimate compare: pass"
