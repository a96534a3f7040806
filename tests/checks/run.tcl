set root [file normalize [file join [file dirname [info script]] .. ..]]
set here [file join $root tests checks]
set check [lindex $argv 0]
if {$check ni {flat_timing sample_path slvt_share clock_tree_check spare_check}} {
  puts "FAIL the check is '$check', not flat_timing, sample_path, slvt_share, clock_tree_check or spare_check"
  exit 1
}
foreach name {SLICE_RUN TOP_RUN} {
  if {![info exists ::env($name)] || ![file isdirectory $::env($name)]} {
    puts "FAIL $name is not set to a sign-off run folder"
    puts "$check: 0 passed, 1 failed"
    exit 1
  }
}
set slice_run $::env(SLICE_RUN)
set top_run $::env(TOP_RUN)
set work [file normalize [expr {[info exists ::env(CHECK_WORK)] ? $::env(CHECK_WORK) : "build/checks/test"}]/$check]
file delete -force $work
file mkdir $work
set passed 0
set failed 0

# Each case runs in the background with its own settings. A case lists the
# exit code it must give and the FAIL lines it must print.
set cases {}
proc add_case {name settings command code lines} {
  lappend ::cases [list $name $settings $command $code $lines]
}

proc start {name settings command} {
  set log [file join $::work $name.log]
  set status [file join $::work $name.status]
  set words {}
  foreach {variable value} $settings {
    lappend words "$variable='$value'"
  }
  exec sh -c "env CHECK_WORK='$::work/$name' [join $words] timeout 3600 $command > $log 2>&1; echo \$? > $status" &
  set flat [expr {[dict exists $settings TIMING_LEVEL] && [dict get $settings TIMING_LEVEL] eq "flat"}]
  list $name $log $status $flat
}

# a flat case holds the whole chip, so only one runs at a time
proc run_cases {} {
  set pending $::cases
  set running {}
  set done {}
  while {[llength $pending] || [llength $running]} {
    foreach case $pending {
      lassign $case name settings command
      set flat [expr {[dict exists $settings TIMING_LEVEL] && [dict get $settings TIMING_LEVEL] eq "flat"}]
      if {[llength $running] >= 2 || ($flat && [lsearch -exact -index 3 $running 1] >= 0)} {
        continue
      }
      lappend running [start $name $settings $command]
      set pending [lreplace $pending [lsearch -exact $pending $case] [lsearch -exact $pending $case]]
    }
    after 3000
    set still {}
    foreach entry $running {
      if {[file exists [lindex $entry 2]] && [file size [lindex $entry 2]] > 0} {
        lappend done [lindex $entry 0]
      } else {
        lappend still $entry
      }
    }
    set running $still
  }
}

proc result {name} {
  set channel [open [file join $::work $name.status]]
  set code [string trim [read $channel]]
  close $channel
  set channel [open [file join $::work $name.log]]
  set output [read $channel]
  close $channel
  list $code $output
}

proc expect {name code output want_code want_lines} {
  set lines [lmap line [split $output "\n"] { expr {[string match "FAIL *" $line] ? $line : [continue]} }]
  set missing {}
  foreach want $want_lines {
    if {[lsearch -glob $lines $want] < 0} {
      lappend missing $want
    }
  }
  if {$code == $want_code && ![llength $missing]} {
    puts "ok   $name"
    incr ::passed
  } else {
    puts "FAIL $name: exit $code, wanted $want_code with lines like: [join $missing {; }]"
    incr ::failed
  }
  foreach line [lrange $lines 0 5] {
    puts "     $line"
  }
  if {[llength $lines] > 6} {
    puts "     ... [expr {[llength $lines] - 6}] more FAIL lines"
  }
}

proc copy_edited {source target script} {
  set channel [open $source]
  set text [read $channel]
  close $channel
  set text [apply [list text $script] $text]
  set channel [open $target w]
  puts -nonewline $channel $text
  close $channel
}

set sta "sta -no_init -exit -threads 2"
set openroad "openroad -no_init -exit -threads 2"
set func_slow [list TIMING_LEVEL flat TIMING_MODE func TIMING_CORNER slow SLICE_RUN $slice_run TOP_RUN $top_run]
set slice_views [expr {[info exists ::env(SLICE_VIEWS)] ? $::env(SLICE_VIEWS) : "build/views/dds_slice"}]

# a copy of the slow slice view with the values of some tables of one
# timing group of one pin moved
proc spoiled_view {folder pin type tables move} {
  file mkdir $folder
  set channel [open $::slice_views/dds_slice_slow.lib]
  set lines [split [read $channel] "\n"]
  close $channel
  set inside ""
  set group ""
  set table ""
  set moved 0
  set result {}
  foreach line $lines {
    if {[regexp {^(\s*)pin\("([^"]+)"\) \{$} $line -> pad name]} {
      set inside [expr {$name eq $pin ? $pad : ""}]
    } elseif {$inside ne "" && $line eq "$inside\}"} {
      set inside ""
    }
    regexp {timing_type : (\w+);} $line -> group
    regexp {^\s*(\w+)\(\w+\) \{$} $line -> table
    if {$inside ne "" && $group eq $type && $table in $tables && [regexp {^(\s*values\()(.*)(\);)$} $line -> head rows tail]} {
      set rows [lmap part [split $rows \"] {
        expr {[regexp {\d} $part] ? [join [lmap value [split $part ,] { format %.5f [expr {$value + $move}] }] {, }] : $part}
      }]
      set line $head[join $rows \"]$tail
      incr moved
    }
    lappend result $line
  }
  if {!$moved} {
    error "no $tables table of a $type group of $pin in $::slice_views/dds_slice_slow.lib"
  }
  set channel [open $folder/dds_slice_slow.lib w]
  puts -nonewline $channel [join $result "\n"]
  close $channel
}

switch $check {
  flat_timing {
    # one logic net of the slice without parasitics
    copy_edited $slice_run/parasitics/SS.spef $work/slice_unannotated.spef {
      if {![regexp -line {^(\*\d+) (?:\S+/)?_\d+_$} $text -> index]} {
        error "no logic net in the slice parasitics"
      }
      set start [string first "\n*D_NET $index " $text]
      set end [string first "\n*END\n" $text $start]
      if {$start < 0 || $end < 0} {
        error "no parasitics for the net $index"
      }
      string replace $text $start [expr {$end + 5}] ""
    }
    # one top cell of a kind that no library holds
    copy_edited $top_run/layout/final.v $work/top_unlinked.v {
      regsub {\n (BUFx\d+f?_ASAP7_75t_[RL]) } $text "\n NOCELLx1_ASAP7_75t_R " text
      set text
    }
    # a line that is no Verilog
    copy_edited $top_run/layout/final.v $work/top_unread.v {
      regsub {\n wire } $text "\n wire = ;\n wire " text
      set text
    }
    # test_clk stopped at its first buffer, so that the TAP's registers
    # have no clock (delete_clock crashes the timer)
    set unclocked_sdc $work/unclocked.sdc
    set channel [open $unclocked_sdc w]
    puts $channel "source [file join $root constraints dds_top.sdc]"
    puts $channel {set_disable_timing [get_cells -of_objects [get_pins -of_objects [get_nets test_clk] -filter "direction == input"]]}
    close $channel
    # core_clk redefined 188.89 ps shorter than the specification's period
    set short_sdc $work/short_period.sdc
    set channel [open $short_sdc w]
    puts $channel "source [file join $root constraints dds_top.sdc]"
    puts $channel {create_clock -name core_clk -period 700.0 [get_ports core_clk]}
    close $channel

    # the slice's sample output 40 ps late, and one input's hold check 40 ps short
    spoiled_view $work/late_output sample_data\[11\] rising_edge {cell_rise cell_fall} 40.0
    spoiled_view $work/short_hold cfg_req_valid hold_rising {rise_constraint fall_constraint} -40.0
    set views_slow [concat [lreplace $func_slow 1 1 top] SLICE_VIEWS]

    add_case good $func_slow "$sta scripts/flat_timing.tcl" {} {}
    add_case views [concat $views_slow $slice_views] "$openroad scripts/flat_timing.tcl" 0 {}
    add_case late_output [concat $views_slow $work/late_output] "$openroad scripts/flat_timing.tcl" 0 {}
    add_case short_hold [concat $views_slow $work/short_hold] "$openroad scripts/flat_timing.tcl" 0 {}
    add_case missing_top_parasitics [concat $func_slow TOP_SPEF $work/missing.spef] "$sta scripts/flat_timing.tcl" 1 \
      [list "FAIL parasitics $work/missing.spef are missing"]
    add_case unannotated_slice_net [concat $func_slow SLICE_SPEF $work/slice_unannotated.spef] "$sta scripts/flat_timing.tcl" 1 \
      [list "FAIL parasitics: * loaded drivers unannotated, *"]
    add_case unknown_cell [concat $func_slow TOP_NETLIST $work/top_unlinked.v] "$sta scripts/flat_timing.tcl" 1 \
      [list "FAIL link_design dds_top: *NOCELLx1_ASAP7_75t_R*"]
    add_case unclocked_register [concat $func_slow TOP_SDC $unclocked_sdc] "$sta scripts/flat_timing.tcl" 1 \
      [list "FAIL * register clock pins without a clock: *"]
    add_case unread_netlist [concat $func_slow TOP_NETLIST $work/top_unread.v] "$sta scripts/flat_timing.tcl" 1 \
      [list "FAIL read_verilog $work/top_unread.v: *"]
    add_case short_period [concat $func_slow TOP_SDC $short_sdc] "$sta scripts/flat_timing.tcl" 1 \
      [list "FAIL func slow setup WNS * ps, TNS *"]
    run_cases

    # the good run need not pass here, but the shorter period must cost
    # the 188.9 ps that it takes off the cycle
    lassign [result good] code output
    puts "     good input: exit $code"
    set good_wns ""
    regexp -line {^SUMMARY\tfunc\tslow\tsetup\t(\S+)\t} $output -> good_wns
    foreach name {missing_top_parasitics unannotated_slice_net unknown_cell unclocked_register unread_netlist short_period} {
      lassign [result $name] code output
      set want [lsearch -inline -index 0 $cases $name]
      expect $name $code $output [lindex $want 3] [lindex $want 4]
    }
    foreach name {views late_output short_hold} {
      lassign [result $name] code output
      expect $name $code $output 0 {}
    }

    # the views against the good flat run: the unspoiled ones need not
    # pass, but each spoiled pin must be named, and a missing table fails
    set compare "tclsh scripts/flat_timing_compare.tcl $work/good/boundary_flat_func_slow.tsv"
    set code [catch {exec {*}$compare $work/views/boundary_top_func_slow.tsv} output]
    puts "     unspoiled views against flat: exit $code"
    foreach line [split $output "\n"] {
      if {[regexp {^COMPARE\t} $line]} {
        puts "     [join [lrange [split $line \t] 3 end] { }]"
      }
    }
    set code [catch {exec {*}$compare $work/late_output/boundary_top_func_slow.tsv} output]
    expect late_output_against_flat [expr {$code ? 1 : 0}] $output 1 \
      [list "FAIL func slow outputs hold: the views read * ps more slack than flat at u_slice*/sample_data\\\[11\\\], *"]
    set code [catch {exec {*}$compare $work/short_hold/boundary_top_func_slow.tsv} output]
    expect short_hold_against_flat [expr {$code ? 1 : 0}] $output 1 \
      [list "FAIL func slow inputs hold: the views read * ps more slack than flat at u_slice*/cfg_req_valid, *"]
    set code [catch {exec {*}$compare $work/missing.tsv} output]
    expect missing_views_table [expr {$code ? 1 : 0}] $output 1 [list "FAIL boundary slack $work/missing.tsv is missing"]

    lassign [result short_period] code output
    set short_wns ""
    regexp -line {^SUMMARY\tfunc\tslow\tsetup\t(\S+)\t} $output -> short_wns
    if {[string is double -strict $good_wns] && [string is double -strict $short_wns] && $short_wns <= $good_wns - 180.0} {
      puts "ok   short_period costs [format %.1f [expr {$good_wns - $short_wns}]] ps of setup slack"
      incr passed
    } else {
      puts "FAIL short_period: setup WNS '$short_wns' against '$good_wns' on the good input"
      incr failed
    }
  }

  sample_path {
    # the top's parasitics belong to the unspoiled layout, so they are left out
    foreach mutation {bypassed doubled} {
      set ::env(TOP_DB) $top_run/layout/final.odb
      set ::env(MUTATION) $mutation
      set ::env(MUTATED_NETLIST) $work/top_$mutation.v
      if {[catch {exec -ignorestderr {*}$openroad [file join $here mutate_top.tcl] 2>@1} message] ||
          ![file exists $work/top_$mutation.v]} {
        puts "FAIL $mutation: the bad netlist was not written: $message"
        incr failed
      }
    }
    set settings [concat $func_slow TOP_SPEF $work/missing.spef]
    add_case bypassed [concat $settings TOP_NETLIST $work/top_bypassed.v] "$sta scripts/sample_path.tcl" 1 \
      [list "FAIL parasitics $work/missing.spef are missing" \
        "FAIL u_slice*/sample_data\\\[*\\\] reaches the formatter's input register * with no register between"]
    add_case doubled [concat $settings TOP_NETLIST $work/top_doubled.v] "$sta scripts/sample_path.tcl" 1 \
      [list "FAIL parasitics $work/missing.spef are missing" \
        "FAIL u_slice*/sample_data\\\[*\\\]: the channel register * reaches u_formatter.channel_extra_stage, a register stage before *"]
    run_cases
    foreach name {bypassed doubled} {
      lassign [result $name] code output
      set want [lsearch -inline -index 0 $cases $name]
      expect $name $code $output [lindex $want 3] [lindex $want 4]
    }
  }

  slvt_share {
    # every RVT cell of the slice renamed to its SLVT twin
    copy_edited $slice_run/layout/final.v $work/slice_slvt.v {
      regsub -all {_ASAP7_75t_R } $text "_ASAP7_75t_SL " text
      set text
    }
    copy_edited $slice_run/layout/final.v $work/slice_unread.v {
      regsub {\n wire } $text "\n wire = ;\n 42;\n wire " text
      set text
    }
    set command "python3 scripts/slvt_share.py --top $top_run/layout/final.v"
    add_case slvt_renamed {} "$command --slice $work/slice_slvt.v" 1 \
      [list "FAIL dds_slice: SLVT share * is over 35%" "FAIL chip (8 slices + top): SLVT share * is over 35%"]
    add_case unread_netlist {} "$command --slice $work/slice_unread.v" 1 [list "FAIL $work/slice_unread.v: unread statement in dds_slice: *"]
    add_case missing_netlist {} "$command --slice $work/missing.v" 1 [list "FAIL $work/missing.v cannot be read: *"]
    run_cases
    foreach name {slvt_renamed unread_netlist missing_netlist} {
      lassign [result $name] code output
      set want [lsearch -inline -index 0 $cases $name]
      expect $name $code $output [lindex $want 3] [lindex $want 4]
    }
  }

  clock_tree_check {
    # one leaf net of the slice's tree with 200 times its capacitance
    copy_edited $slice_run/parasitics/SS.spef $work/slice_slow_leaf.spef {
      if {![regexp -line {^(\*\d+) clknet_leaf_\S+$} $text -> index]} {
        error "no clock leaf net in the slice parasitics"
      }
      set start [string first "\n*D_NET $index " $text]
      set end [string first "\n*END\n" $text $start]
      if {$start < 0 || $end < 0} {
        error "no parasitics for the clock leaf net $index"
      }
      set scaled {}
      set section ""
      foreach line [split [string range $text $start $end] "\n"] {
        if {[regexp {^\*(D_NET|CONN|CAP|RES|END)} $line -> section]} {
          if {$section ne "D_NET"} {
            lappend scaled $line
            continue
          }
        }
        if {$section in {D_NET CAP} && [regexp {^(.*\s)(\S+)$} $line -> head value] && [string is double -strict $value]} {
          set line $head[expr {200.0 * $value}]
        }
        lappend scaled $line
      }
      string replace $text $start $end [join $scaled "\n"]
    }
    set slice_slow [list TIMING_LEVEL slice TIMING_CORNER slow SLICE_RUN $slice_run TOP_RUN $top_run]
    add_case slow_leaf_net [concat $slice_slow SLICE_SPEF $work/slice_slow_leaf.spef] "$openroad scripts/clock_tree_check.tcl" 1 \
      [list "FAIL slice slow: skew of core_clk * ps is over the limit of * ps"]
    add_case missing_slice_parasitics [concat $slice_slow SLICE_SPEF $work/missing.spef] "$openroad scripts/clock_tree_check.tcl" 1 \
      [list "FAIL parasitics $work/missing.spef are missing"]
    run_cases
    foreach name {slow_leaf_net missing_slice_parasitics} {
      lassign [result $name] code output
      set want [lsearch -inline -index 0 $cases $name]
      expect $name $code $output [lindex $want 3] [lindex $want 4]
    }
  }

  spare_check {
    # spare groups placed on copies of both final databases, each copy but
    # the good one spoiled once
    set spoiled {
      dds_slice {good no_spares group_removed clustered input_open output_connected not_dont_touch}
      dds_top {good group_removed flop_dont_touch slvt wrong_master foreign_tie clock_pin unparsed_name}
    }
    set sources [dict create dds_slice $slice_run/layout/final.odb dds_top $top_run/layout/final.odb]
    foreach {level faults} $spoiled {
      set ::env(SPARE_SOURCE_DB) [dict get $sources $level]
      set ::env(SPARE_RESULT_DIR) $work/$level
      set ::env(SPARE_FAULTS) $faults
      if {[catch {exec -ignorestderr openroad -python -no_init -exit -threads 1 [file join $here add_spares.py] 2>@1} message] ||
          ![file exists $work/$level/[lindex $faults end].odb]} {
        puts "FAIL $level: the spare groups were not added: [lindex [split $message \n] end]"
        incr failed
      }
    }
    if {[file exists $work/dds_top/good.odb]} {
      set channel [open $work/dds_top/good.odb rb]
      set head [read $channel 2000000]
      close $channel
      set channel [open $work/dds_top/truncated.odb wb]
      puts -nonewline $channel $head
      close $channel
    }

    set command "python3 scripts/spare_check_run.py"
    set good_slice "--slice $work/dds_slice/good.odb"
    set good_top "--top $work/dds_top/good.odb"
    add_case good {} "$command $good_slice $good_top" 0 {}
    add_case slice_no_spares {} "$command --slice $work/dds_slice/no_spares.odb $good_top" 1 \
      [list "FAIL dds_slice: no spare cell in $work/dds_slice/no_spares.odb"]
    add_case slice_group_removed {} "$command --slice $work/dds_slice/group_removed.odb $good_top" 1 \
      [list "FAIL dds_slice: spare share * is under 1.5%"]
    add_case slice_clustered {} "$command --slice $work/dds_slice/clustered.odb $good_top" 1 \
      [list "FAIL dds_slice: * logic cells are over 30 um from the nearest inv spare, *" \
        "FAIL dds_slice: * logic cells are over 30 um from the nearest sdfh spare, *"]
    add_case slice_input_open {} "$command --slice $work/dds_slice/input_open.odb $good_top" 1 \
      [list "FAIL dds_slice: spare_point_*_nand2_0 input B is open, not driven by a spare tie cell"]
    add_case slice_output_connected {} "$command --slice $work/dds_slice/output_connected.odb $good_top" 1 \
      [list "FAIL dds_slice: spare_point_*_inv_0 output Y is connected to *"]
    add_case slice_not_dont_touch {} "$command --slice $work/dds_slice/not_dont_touch.odb $good_top" 1 \
      [list "FAIL dds_slice: spare_point_*_nor2_0 is not dont_touch"]
    add_case top_group_removed {} "$command $good_slice --top $work/dds_top/group_removed.odb" 1 \
      [list "FAIL dds_top: spare share * is under 1.5%"]
    add_case top_flop_dont_touch {} "$command $good_slice --top $work/dds_top/flop_dont_touch.odb" 1 \
      [list "FAIL dds_top: spare_point_*_sdfh_0 is a spare flop and is dont_touch"]
    add_case top_slvt {} "$command $good_slice --top $work/dds_top/slvt.odb" 1 \
      [list "FAIL dds_top: spare_point_*_buf_0 is in SLVT (BUFx2_ASAP7_75t_SL)"]
    add_case top_wrong_master {} "$command $good_slice --top $work/dds_top/wrong_master.odb" 1 \
      [list "FAIL dds_top: spare_point_*_inv_0 is INVx3_ASAP7_75t_?, not INVx2 in RVT or LVT"]
    add_case top_foreign_tie {} "$command $good_slice --top $work/dds_top/foreign_tie.odb" 1 \
      [list "FAIL dds_top: spare_point_*_mux_0 input A1 is tied by spare_point_0_tie_0 of another group"]
    add_case top_clock_pin {} "$command $good_slice --top $work/dds_top/clock_pin.odb" 1 \
      [list "FAIL dds_top: spare_point_*_sdfh_0 input CLK is on the clock net *"]
    add_case top_unparsed_name {} "$command $good_slice --top $work/dds_top/unparsed_name.odb" 1 \
      [list "FAIL dds_top: spare_point_*_buffer_0 has an unparsed spare name"]
    add_case top_truncated {} "$command $good_slice --top $work/dds_top/truncated.odb" 1 \
      [list "FAIL dds_top: openroad stopped with *"]
    add_case top_missing {} "$command $good_slice --top $work/missing.odb" 1 \
      [list "FAIL dds_top: database $work/missing.odb is missing"]
    run_cases
    foreach case $cases {
      set name [lindex $case 0]
      lassign [result $name] code output
      expect $name $code $output [lindex $case 3] [lindex $case 4]
    }
    file delete -force {*}[glob -nocomplain $work/*/*.odb]
  }
}

file delete -force $work/slice_unannotated.spef $work/slice_slow_leaf.spef
puts "$check: $passed passed, $failed failed"
exit [expr {$failed > 0}]
