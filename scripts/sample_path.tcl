set check_work [expr {[info exists ::env(CHECK_WORK)] ? $::env(CHECK_WORK) : "build/checks/sample_path"}]
source [file join [file dirname [info script]] flat_timing_load.tcl]
if {$flat_level ne "flat"} {
  flat_stop "the sample path is checked flat, not at TIMING_LEVEL $flat_level"
}
if {$flat_mode eq "func"} {
  set slices {0 1 2 3 4 5 6 7}
} elseif {$flat_mode eq "func_swoff"} {
  set slices {0 1 2 3}
} else {
  flat_stop "the sample path is checked in func and func_swoff, not $flat_mode"
}
set report $check_work/sample_path_${flat_mode}_${flat_corner}.rpt
set period 888.89

# flops, without the SRAMs
set registers [dict create]
foreach cell [all_registers -edge_triggered -cells] {
  if {![string match fake* [get_property $cell ref_name]]} {
    dict set registers [get_full_name $cell] 1
  }
}

proc instance_of {pin} {
  get_full_name [get_cells -of_objects $pin]
}

proc is_register {pin} {
  dict exists $::registers [instance_of $pin]
}

proc cell_types {cells} {
  set count [dict create]
  foreach cell $cells {
    dict incr count [get_property $cell ref_name]
  }
  set words {}
  dict for {type number} $count {
    lappend words "$type x$number"
  }
  if {![llength $words]} {
    return none
  }
  join [lsort $words] ", "
}

# register stages
# Each bit must start at one slice register and reach exactly one register,
# the channel register, whose only data load among the registers is the
# formatter's input register. Scan inputs are left out, since the chain
# through these registers shifts only in scan mode.
set channel_seen [dict create]
set input_seen [dict create]
set stage_report {}
foreach slice $slices {
  set channel_registers {}
  set channel_inputs {}
  set input_pins {}
  set between [dict create]
  foreach pin [get_pins u_slice$slice/sample_data[*]] {
    set name [get_full_name $pin]
    set starts [get_fanin -to $pin -startpoints_only -flat]
    if {[llength $starts] != 1 || ![is_register [lindex $starts 0]] ||
        ![string match u_slice$slice/* [get_full_name [lindex $starts 0]]]} {
      flat_fail "$name does not leave exactly one register of its slice: [lmap start $starts { get_full_name $start }]"
      continue
    }

    set ends [lmap end [get_fanout -from $pin -endpoints_only -flat] {
      expr {[get_property $end is_port] || [get_property $end lib_pin_name] ne "SI" ? $end : [continue]}
    }]
    if {[llength $ends] != 1 || ![is_register [lindex $ends 0]]} {
      flat_fail "$name reaches [llength $ends] endpoints, not exactly one register: [lmap end $ends { get_full_name $end }]"
      continue
    }
    set channel [get_cells -of_objects [lindex $ends 0]]
    set channel_name [get_full_name $channel]
    if {[string match u_formatter.input_data* $channel_name]} {
      flat_fail "$name reaches the formatter's input register $channel_name with no register between"
      continue
    }
    if {![string match u_formatter.channel_data* $channel_name]} {
      flat_fail "$name reaches $channel_name, which is not a channel register of the formatter"
      continue
    }
    if {[dict exists $channel_seen $channel_name]} {
      flat_fail "$name and [dict get $channel_seen $channel_name] share the channel register $channel_name"
      continue
    }
    dict set channel_seen $channel_name $name
    set channel_input [lindex $ends 0]
    foreach cell [get_fanout -from $pin -only_cells -flat] {
      if {![dict exists $registers [get_full_name $cell]]} {
        dict set between [get_full_name $cell] $cell
      }
    }

    set outputs [get_pins -of_objects $channel -filter "direction == output"]
    set loads [dict create]
    foreach end [get_fanout -from $outputs -endpoints_only -flat] {
      if {[get_property $end lib_pin_name] ne "SI" && [is_register $end]} {
        dict lappend loads [instance_of $end] $end
      }
    }
    if {[dict size $loads] != 1} {
      flat_fail "$name: the channel register $channel_name loads [dict size $loads] registers, not exactly one: [dict keys $loads]"
      continue
    }
    set input_name [lindex [dict keys $loads] 0]
    if {![string match u_formatter.input_data* $input_name]} {
      flat_fail "$name: the channel register $channel_name reaches $input_name, a register stage before the formatter's input register"
      continue
    }
    if {[dict exists $input_seen $input_name]} {
      flat_fail "$name and [dict get $input_seen $input_name] share the input register $input_name"
      continue
    }
    dict set input_seen $input_name $name
    lappend channel_registers $channel
    lappend channel_inputs $channel_input
    lappend input_pins {*}[dict get $loads $input_name]
  }

  # clamp
  set clamps [lsearch -all -inline -glob [dict keys $between] "g_switched\\\[$slice\\\].u_clamp*"]
  if {$slice >= 4 && [llength $clamps] != 32} {
    flat_fail "slice $slice: [llength $clamps] of 32 sample bits pass a clamp"
  }
  if {$slice < 4 && [llength $clamps]} {
    flat_fail "slice $slice is always on, and [llength $clamps] sample bits pass a clamp"
  }
  lappend stage_report "slice $slice: [llength $channel_registers] of 32 bits slice register -> channel register -> input register, at the top between them: [cell_types [dict values $between]]"
  dict set hop_from $slice $channel_registers
  dict set hop_end $slice $channel_inputs
  dict set hop_to $slice $input_pins
}

# slack of both hops
# Every path must be a single-cycle check on core_clk, so the constraints
# as read may hold no multicycle path.
set written $check_work/sample_path_${flat_mode}_${flat_corner}.sdc
write_sdc $written
set channel [open $written]
set multicycle [regexp -all -line {^set_multicycle_path} [read $channel]]
close $channel
if {$multicycle} {
  flat_fail "the constraints hold $multicycle multicycle paths"
}
set found_period [get_property [get_clocks core_clk] period]
if {abs($found_period - $period) > 0.01} {
  flat_fail "core_clk has a period of [format %.2f $found_period] ps, not $period"
}

proc hop_slack {label side args} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1000 -endpoint_path_count 1 {*}$args]
  if {[llength $ends] != 32} {
    flat_fail "$label: [llength $ends] timed [dict get {max setup min hold} $side] paths, not 32"
  }
  set worst ""
  foreach end $ends {
    set capture [get_full_name [$end target_clk]]
    set launch [get_full_name [get_property $end startpoint_clock]]
    if {$launch ne "core_clk" || $capture ne "core_clk" || [$end is_path_delay] || ![$end is_check]} {
      flat_fail "$label: the [dict get {max setup min hold} $side] path to [get_full_name [get_property $end endpoint]] is not a register check on core_clk"
    }
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $end endpoint]]]
    }
  }
  if {$worst eq ""} {
    return -
  }
  if {[lindex $worst 0] < 0} {
    flat_fail "$label: [dict get {max setup min hold} $side] slack [format %.1f [lindex $worst 0]] ps at [lindex $worst 1]"
  }
  format %.1f [lindex $worst 0]
}

set summary {}
foreach slice $slices {
  if {![dict exists $hop_from $slice] || [llength [dict get $hop_from $slice]] != 32} {
    lappend summary [list $slice - - - -]
    continue
  }
  set first [list -through [get_pins u_slice$slice/sample_data[*]] -to [dict get $hop_end $slice]]
  set second [list -from [dict get $hop_from $slice] -to [dict get $hop_to $slice]]
  set row [list $slice]
  lappend row [hop_slack "slice $slice first hop" max {*}$first]
  lappend row [hop_slack "slice $slice first hop" min {*}$first]
  lappend row [hop_slack "slice $slice second hop" max {*}$second]
  lappend row [hop_slack "slice $slice second hop" min {*}$second]
  lappend summary $row
}

set channel [open $report w]
puts $channel "sample path, mode $flat_mode, corner $flat_corner"
puts $channel [join $stage_report "\n"]
puts $channel "slice  first_setup  first_hold  second_setup  second_hold (ps)"
foreach row $summary {
  puts $channel [join $row \t]
}
close $channel
foreach slice $slices {
  if {[dict exists $hop_from $slice] && [llength [dict get $hop_from $slice]] == 32} {
    report_checks -path_delay min_max -through [get_pins u_slice$slice/sample_data[*]] -format full_clock_expanded >> $report
    report_checks -path_delay min_max -from [dict get $hop_from $slice] -to [dict get $hop_to $slice] \
      -format full_clock_expanded >> $report
  }
}

puts [join $stage_report "\n"]
foreach row $summary {
  puts [join [list SAMPLE $flat_mode $flat_corner {*}$row] \t]
}
if {[llength $flat_failures]} {
  exit 1
}
puts "sample path $flat_mode $flat_corner: pass"
