# limits
# Utilization counts cells, taps and macros over the core, without fill and
# decap. The slice starts at 54 percent and may grow 10 points. The top's
# own cells and taps are counted over its rows between the slices.
set period 888.89
set utilization_limit [dict create slice 64.0 top 40.0]
# At every register and macro clock pin, at both corners, insertion stays
# within 40 percent of the period, so the 5 percent clock derates cost at
# most 36 ps, and the spread of the arrivals within 10 percent (89 ps).
set insertion_limit [expr {0.40 * $period}]
set skew_limit [expr {0.10 * $period}]
# The mean arrival at every slice copy's registers stays within 20 ps of
# the mean at the top's port registers and at the top registers on the
# slice's edge. That is less than the fastest clock to output of the LVT
# flops at FF (25 ps derated), so the slice's zero minimum input delay
# stays true, and the flat mean arrival stays that of the top's ports.
set balance_limit 20.0

set check_work [expr {[info exists ::env(CHECK_WORK)] ? $::env(CHECK_WORK) : "build/checks/clock"}]
set ::env(TIMING_MODE) func
source [file join [file dirname [info script]] flat_timing_load.tcl]
set report $check_work/${flat_level}_${flat_corner}.rpt
set figures {}

proc figure {name value limit unit} {
  if {$value eq ""} {
    flat_fail "$::flat_level $::flat_corner: $name could not be measured"
    lappend ::figures [list $name - $limit $unit]
    return
  }
  set shown [format %.1f $value]
  lappend ::figures [list $name $shown [expr {$limit eq "" ? "-" : [format %.1f $limit]}] $unit]
  if {$limit ne "" && $value > $limit} {
    flat_fail "$::flat_level $::flat_corner: $name $shown $unit is over the limit of [format %.1f $limit] $unit"
  }
}

# utilization
if {$flat_level ne "flat"} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set square [expr {double([$block getDbUnitsPerMicron]) ** 2}]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $square}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ne "CORE_SPACER"} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core_area [expr {double([$core dx]) * [$core dy] / $square}]
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  if {$flat_level eq "slice"} {
    figure "utilization (cells, taps and macros over the core, 54% at the floorplan)" $utilization \
      [dict get $utilization_limit slice] %
  } else {
    figure "utilization (cells, taps and slices over the core)" $utilization "" %
    set row_area 0.0
    foreach row [$block getRows] {
      set box [$row getBBox]
      set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $square}]
    }
    figure "utilization (top cells and taps over the rows between the slices)" \
      [expr {$row_area > 0 ? 100.0 * $cell_area / $row_area : ""}] [dict get $utilization_limit top] %
  }
}

# clock sinks
# The latency of a pin is the mean of its early and late arrival, which
# takes the derates out.
proc latency {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq "" || abs($early) > 1e6 || abs($late) > 1e6} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

proc on_core_clock {pin} {
  expr {"core_clk" in [lmap clock [get_property $pin clocks] { get_full_name $clock }]}
}

set macro_names {fakeram_256x64 fakeregfile_64x64 dds_slice}
set groups [dict create]
set unmeasured {}
foreach cell [all_registers -edge_triggered -cells] {
  if {[get_property $cell ref_name] eq "dds_slice"} {
    continue
  }
  set macro [expr {[get_property $cell ref_name] in $macro_names}]
  # an SRAM's write clock has no check of its own, so every clocked input of a macro counts
  foreach pin [get_pins -of_objects $cell] {
    if {$macro ? [get_property $pin direction] ne "input" : ![get_property $pin is_register_clock]} {
      continue
    }
    if {![on_core_clock $pin]} {
      continue
    }
    set value [latency $pin]
    if {$value eq ""} {
      lappend unmeasured [get_full_name $pin]
      continue
    }
    set name [get_full_name $pin]
    if {$macro} {
      set group "macro clock pins"
    } elseif {[regexp {^(u_slice\d)/} $name -> copy]} {
      set group "registers of $copy"
    } elseif {$flat_level eq "top" || $flat_level eq "flat"} {
      set group "top registers"
    } else {
      set group "registers"
    }
    dict lappend groups $group [list $name $value]
  }
}
# at the top level the slices are macros whose clock pin is no register pin
if {$flat_level eq "top"} {
  foreach cell [get_cells -filter "ref_name == dds_slice" *] {
    set pin [get_pins -of_objects $cell -filter "lib_pin_name == core_clk"]
    set value [latency $pin]
    if {$value eq ""} {
      lappend unmeasured [get_full_name $pin]
    } else {
      dict lappend groups "slice clock pins" [list [get_full_name $pin] $value]
    }
  }
}
if {[llength $unmeasured]} {
  flat_fail "$flat_level $flat_corner: no clock arrival at [llength $unmeasured] clock pins, first [lindex $unmeasured 0]"
}

# port registers of the top, whose mean the port budgets count from, with
# the scan inputs left out
set port_registers {}
if {$flat_level ne "slice"} {
  set data_inputs [lmap port [all_inputs] { expr {[get_full_name $port] in {core_clk fabric_clk test_clk} ? [continue] : $port}}]
  foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] {
    if {[get_property $pin is_port] || [get_property $pin lib_pin_name] eq "SI"} {
      continue
    }
    lappend port_registers [get_full_name [get_cells -of_objects $pin]]
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {[get_property $pin is_port]} {
      continue
    }
    lappend port_registers [get_full_name [get_cells -of_objects $pin]]
  }
  set port_registers [lsort -unique $port_registers]
  set port_latencies {}
  foreach entry [expr {[dict exists $groups "top registers"] ? [dict get $groups "top registers"] : {}}] {
    lassign $entry name value
    if {[file dirname $name] in $port_registers} {
      lappend port_latencies [list $name $value]
    }
  }
  dict set groups "top port registers" $port_latencies
}

proc spread {entries} {
  set values [lmap entry $entries { lindex $entry 1 }]
  if {![llength $values]} {
    return {"" "" "" 0}
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  list $low [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $high [llength $values]
}

# insertion and skew
set summary {}
# The slices' clock pins at the top are left out of the skew, because they
# are meant to lead the top's registers by the slice's own insertion.
set all {}
dict for {group entries} $groups {
  lassign [spread $entries] low mean high count
  if {$group ne "top port registers" && $group ne "slice clock pins"} {
    lappend all {*}$entries
  }
  lappend summary [format "%-28s %6d pins  min %7s  mean %7s  max %7s ps" $group $count \
    [expr {$count ? [format %.1f $low] : "-"}] [expr {$count ? [format %.1f $mean] : "-"}] \
    [expr {$count ? [format %.1f $high] : "-"}]]
  if {$count == 0} {
    flat_fail "$flat_level $flat_corner: no $group found on core_clk"
  }
}
lassign [spread $all] low mean high count
figure "insertion delay of core_clk (latest clock pin)" $high $insertion_limit ps
figure "skew of core_clk (latest less earliest clock pin)" [expr {$count ? $high - $low : ""}] $skew_limit ps

# balance of the slices against the top's port registers and against the
# top registers on each slice's edge
if {$flat_level eq "flat"} {
  set top_latency [dict create]
  foreach entry [dict get $groups "top registers"] {
    dict set top_latency [file dirname [lindex $entry 0]] $entry
  }
  lassign [spread [dict get $groups "top port registers"]] - port_mean - port_count
  foreach copy $slice_copies {
    set entries [expr {[dict exists $groups "registers of $copy"] ? [dict get $groups "registers of $copy"] : {}}]
    lassign [spread $entries] - copy_mean - copy_count
    figure "mean arrival of $copy registers less that of the top's port registers, absolute" \
      [expr {$port_count && $copy_count ? abs($copy_mean - $port_mean) : ""}] $balance_limit ps

    set edge [dict create]
    set inputs [get_pins -of_objects [get_cells $copy] -filter "direction == input"]
    set outputs [get_pins -of_objects [get_cells $copy] -filter "direction == output"]
    foreach pin [concat [get_fanin -to $inputs -startpoints_only -flat] [get_fanout -from $outputs -endpoints_only -flat]] {
      set name [file dirname [get_full_name $pin]]
      if {[dict exists $top_latency $name]} {
        dict set edge $name [dict get $top_latency $name]
      }
    }
    lassign [spread [dict values $edge]] - edge_mean - edge_count
    figure "mean arrival of $copy registers less that of the top registers on its edge, absolute" \
      [expr {$edge_count && $copy_count ? abs($copy_mean - $edge_mean) : ""}] $balance_limit ps
  }
}

# report
set lines [list "clock tree of $flat_level at $flat_corner, core_clk in func"]
lappend lines {*}$summary
foreach entry $figures {
  lassign $entry name value limit unit
  lappend lines [format "%-88s %8s %8s %s" $name $value $limit $unit]
}
set channel [open $report w]
puts $channel [join $lines "\n"]
foreach group [lsort [dict keys $groups]] {
  set sorted [lsort -real -index 1 [dict get $groups $group]]
  puts $channel "$group, earliest and latest"
  foreach entry [concat [lrange $sorted 0 4] [lrange $sorted end-4 end]] {
    puts $channel [format "  %8.1f  %s" [lindex $entry 1] [lindex $entry 0]]
  }
}
close $channel

puts [join $lines "\n"]
if {[llength $flat_failures]} {
  exit 1
}
puts "clock tree $flat_level $flat_corner: pass"
