package require json
source [file join [file dirname [info script]] held_clock_gates.tcl]

set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc stop {message} {
  puts "FAIL $message"
  puts "handoff check [setting HANDOFF_CHECK]: FAIL"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
  return $::env($name)
}

proc readable {name} {
  set path [setting $name]
  if {![file readable $path] || [file size $path] == 0} {
    stop "$name: $path is missing or empty"
  }
  return $path
}

# a command whose output holds a warning or an error fails the check
proc quiet {what args} {
  sta::redirect_string_begin
  set code [catch {uplevel #0 $args} message]
  set output [sta::redirect_string_end]
  if {$code} {
    stop "$what: $message"
  }
  foreach line [split $output "\n"] {
    if {[regexp {^(\[?WARNING|\[?ERROR|Warning|Error)} $line]} {
      stop "$what: $line"
    }
  }
  return $output
}

# ports of a module in a netlist, as {name direction width msb lsb}
proc netlist_ports {path module} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set start [string first "module $module " $text]
  if {$start < 0} {
    stop "$path has no module $module"
  }
  set header_end [string first ";" $text $start]
  set ports {}
  foreach line [split [string range $text [expr {$header_end + 1}] end] "\n"] {
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;} $line -> direction msb lsb port]} {
      set width [expr {$msb eq "" ? 0 : abs($msb - $lsb) + 1}]
      lappend ports [list $port $direction $width $msb $lsb]
    } elseif {[regexp {^\s*(wire|endmodule|[A-Za-z_]\w*\s+\S+\s*\()} $line]} {
      break
    }
  }
  if {![llength $ports]} {
    stop "$path declares no port of $module"
  }
  return $ports
}

proc port_bits {ports} {
  set bits {}
  foreach port $ports {
    lassign $port name direction width msb lsb
    if {$width == 0} {
      lappend bits $name $direction
    } else {
      set step [expr {$msb >= $lsb ? -1 : 1}]
      for {set i $msb} {$i != $lsb + $step} {incr i $step} {
        lappend bits "$name\[$i\]" $direction
      }
    }
  }
  return $bits
}

# a point outside the die polygon, by the crossings of a ray to the east
proc outside {x y points} {
  set inside 0
  set count [llength $points]
  for {set k 0} {$k < $count} {incr k} {
    lassign [lindex $points $k] xa ya
    lassign [lindex $points [expr {($k + 1) % $count}]] xb yb
    if {($ya > $y) != ($yb > $y) && $x < $xa + ($xb - $xa) * ($y - $ya) / double($yb - $ya)} {
      set inside [expr {!$inside}]
    }
  }
  expr {!$inside}
}

# min and max clock tree paths of one pin of a Liberty view, by sense and
# the pin's edge, each group in the form that write_timing_model writes
proc view_tree_paths {path cell port} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  if {![regexp -indices "cell ?\\(\"$cell\"\\)" $text at]} {
    stop "$path has no cell $cell"
  }
  set start [string first "pin(\"$port\")" $text [lindex $at 0]]
  if {$start < 0} {
    stop "$path has no pin $port of $cell"
  }
  set open [string first "\{" $text $start]
  set depth 0
  for {set end $open} {$end < [string length $text]} {incr end} {
    set char [string index $text $end]
    if {$char eq "\{"} {
      incr depth
    } elseif {$char eq "\}" && [incr depth -1] == 0} {
      break
    }
  }
  set body [string range $text $open $end]
  set paths [dict create]
  set groups [regexp -all -inline {timing\(\) \{\s*timing_sense : (\w+);\s*timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("([-0-9.]+)"\);\s*\}\s*\}} $body]
  foreach {- sense side rise fall} $groups {
    foreach edge {rise fall} value [list $rise $fall] {
      if {[dict exists $paths "$sense ${side}_$edge"]} {
        stop "$path has two $sense ${side}_clock_tree_path groups on $port"
      }
      dict set paths "$sense ${side}_$edge" $value
    }
  }
  set written [regexp -all {_clock_tree_path\s*;} $body]
  if {$written != [llength $groups] / 5} {
    stop "$path has $written clock tree paths on $port, and [expr {[llength $groups] / 5}] of them are in the form read here"
  }
  return $paths
}

# earliest and latest latency of one clock by sense and the register pin's
# edge, from report_clock_latency with each block's view counted in
proc clock_latency {clock} {
  set report [quiet "report_clock_latency $clock" report_clock_latency -clock $clock -include_internal_latency -digits 5]
  set number {(-?[0-9]+\.[0-9]+)}
  set latency [dict create]
  set section ""
  set source {}
  foreach line [split $report "\n"] {
    if {[regexp {^Clock (\S+)$} $line -> name]} {
      if {$name ne $clock} {
        stop "report_clock_latency -clock $clock reports clock $name"
      }
    } elseif {[regexp {^(rise|fall) -> (rise|fall)$} $line -> from to]} {
      set sense [expr {$from eq $to ? "positive_unate" : "negative_unate"}]
      set section [list $sense $to]
      set source {}
    } elseif {[regexp "^\\s*$number\\s+$number source latency$" $line -> early late]} {
      set source [list $early $late]
    } elseif {[regexp "^\\s*$number\\s+$number latency$" $line -> early late]} {
      if {$section eq "" || $source eq ""} {
        stop "report_clock_latency gave a latency of $clock outside a section: $line"
      }
      lassign $section sense to
      dict set latency "$sense min_$to" [expr {$early - [lindex $source 0]}]
      dict set latency "$sense max_$to" [expr {$late - [lindex $source 1]}]
      set section ""
    } elseif {[regexp {^\s+min\s+max$} $line] || [regexp {^-+$} $line] || [string trim $line] eq ""
              || [regexp "^\\s*$number\\s+network latency \\S+$" $line]
              || [regexp "^\\s*$number\\s+$number internal clock latency$" $line]
              || [regexp "^\\s*$number skew$" $line]} {
      continue
    } else {
      stop "report_clock_latency printed a line that is not understood: $line"
    }
  }
  if {![dict size $latency]} {
    stop "report_clock_latency gives no latency of $clock"
  }
  return $latency
}

set check [setting HANDOFF_CHECK]
set name [setting HANDOFF_NAME]
suppress_msg 1212

switch $check {
  lef {
    # the abstract against the signed-off database: outline, pins and the
    # notch, which must stay free for the link PHY
    quiet "read_db" read_db [readable HANDOFF_DB]
    set block [ord::get_db_block]
    quiet "read_lef" read_lef -library [readable HANDOFF_LEF]
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
      stop "[setting HANDOFF_LEF] has no macro $name"
    }
    if {[$master getType] ne "BLOCK"} {
      fail "$name is of class [$master getType], not BLOCK"
    }
    set die [$block getDieArea]
    set units [$block getDbUnitsPerMicron]
    if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
      fail [format "%s is %.3f by %.3f um, the die %.3f by %.3f um" $name \
        [expr {[$master getWidth] / double($units)}] [expr {[$master getHeight] / double($units)}] \
        [expr {[$die dx] / double($units)}] [expr {[$die dy] / double($units)}]]
    }

    set expected {}
    foreach bterm [$block getBTerms] {
      dict set expected [$bterm getName] [list [$bterm getIoType] [$bterm getSigType]]
    }
    set found {}
    foreach mterm [$master getMTerms] {
      set pin [$mterm getName]
      dict set found $pin 1
      if {![dict exists $expected $pin]} {
        fail "pin $pin of the abstract is not a port of the database"
        continue
      }
      lassign [dict get $expected $pin] io type
      set lef_type [$mterm getSigType]
      if {$type in {POWER GROUND} || $lef_type in {POWER GROUND}} {
        if {$lef_type ne $type} {
          fail "pin $pin is $lef_type in the abstract and $type in the database"
        }
      } elseif {[$mterm getIoType] ne $io} {
        fail "pin $pin is [$mterm getIoType] in the abstract and $io in the database"
      }
      if {![llength [$mterm getMPins]]} {
        fail "pin $pin has no shape"
      }
    }
    foreach pin [dict keys $expected] {
      if {![dict exists $found $pin]} {
        fail "port $pin of the database has no pin in the abstract"
      }
    }

    # shapes inside the notch, tested at each box's centre and corners
    # against the die polygon
    set points {}
    set polygon [[$block getDieAreaPolygon] getPoints]
    for {set i 0} {$i < [$polygon size]} {incr i} {
      lappend points [list [[$polygon get $i] getX] [[$polygon get $i] getY]]
    }
    set boxes {}
    foreach box [$master getObstructions] {
      lappend boxes obstruction $box
    }
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend boxes "pin [$mterm getName]" $box
        }
      }
    }
    set obstructions 0
    set notched 0
    foreach {kind box} $boxes {
      if {$kind eq "obstruction"} {
        incr obstructions
      }
      set x1 [expr {[$box xMin] + 1}]
      set y1 [expr {[$box yMin] + 1}]
      set x2 [expr {[$box xMax] - 1}]
      set y2 [expr {[$box yMax] - 1}]
      foreach {x y} [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}] $x1 $y1 $x2 $y1 $x2 $y2 $x1 $y2] {
        if {[outside $x $y $points]} {
          incr notched
          if {$notched <= 5} {
            fail [format "%s on %s at (%.3f %.3f %.3f %.3f) lies outside the die polygon" $kind \
              [[$box getTechLayer] getName] [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] \
              [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]]
          }
          break
        }
      }
    }
    if {!$obstructions} {
      fail "the abstract has no obstruction"
    }
    puts [format "%s: %d pins, %.3f by %.3f um, %d obstructions, %d shapes outside the die polygon" \
      $name [dict size $found] [expr {[$master getWidth] / double($units)}] [expr {[$master getHeight] / double($units)}] \
      $obstructions $notched]
  }

  timing {
    # the level's netlist, parasitics and resolved SDC with the Liberty of
    # one corner, timed as sign-off times it. the worst slacks must equal
    # the sign-off run's own.
    set corner [setting HANDOFF_CORNER]
    set mode [setting HANDOFF_MODE]
    foreach lib [setting HANDOFF_LIBS] {
      quiet "read_liberty $lib" read_liberty $lib
    }
    quiet "read_verilog" read_verilog [readable HANDOFF_NETLIST]
    quiet "link_design $name" link_design $name
    quiet "read_spef" read_spef [readable HANDOFF_SPEF]

    # a driver whose net has no load (an unread input, a dummy clock load,
    # an unread slice output) has nothing to annotate. any other driver
    # without parasitics fails.
    set report [quiet report_parasitic_annotation report_parasitic_annotation -report_unannotated]
    set section ""
    set counted 0
    set unloaded 0
    set missing 0
    foreach line [split $report "\n"] {
      if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
        set section unannotated
        incr counted $count
      } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
        set section partial
        incr counted $count
      } elseif {[regexp {^\s+(\S+)$} $line -> driver]} {
        set pin [sta::find_pin $driver]
        if {$pin eq "NULL"} {
          stop "report_parasitic_annotation names $driver, which the netlist lacks"
        }
        set net [$pin net]
        if {$net eq "NULL" && [$pin term] ne "NULL"} {
          set net [[$pin term] net]
        }
        set loads [expr {$net eq "NULL" ? 0 : [llength [sta::net_load_pins $net]]}]
        if {$loads == 0 && $section eq "unannotated"} {
          incr unloaded
        } else {
          incr missing
          if {$missing <= 5} {
            fail "$driver has [expr {$section eq "partial" ? "partial" : "no"}] parasitics and drives $loads loads"
          }
        }
      } elseif {[string trim $line] ne ""} {
        stop "report_parasitic_annotation printed a line that is not understood: $line"
      }
    }
    if {$counted != $unloaded + $missing} {
      stop "report_parasitic_annotation counted $counted drivers and listed [expr {$unloaded + $missing}]"
    }
    puts "parasitics: $unloaded drivers without a load and $missing loaded drivers left unannotated"

    quiet "read_sdc" read_sdc [readable HANDOFF_SDC]
    if {[catch {open_held_clock_gates} opened]} {
      stop $opened
    }
    puts "clock gates held open by a constant SE, timed with SE at 0: $opened"
    set sta_recovery_removal_checks_enabled 1
    set sta_gated_clock_checks_enabled 1
    set setup [sta::worst_slack_cmd max]
    set hold [sta::worst_slack_cmd min]
    report_checks -path_delay max -group_path_count 1 -format end
    report_checks -path_delay min -group_path_count 1 -format end

    set channel [open [readable HANDOFF_REPORT]]
    set figures [dict get [json::json2dict [read $channel]] figures]
    close $channel
    set tolerance [setting HANDOFF_TOLERANCE_PS]
    foreach {side value} [list setup $setup hold $hold] {
      set key ${side}_slack_${mode}_${corner}_ns
      if {![dict exists $figures $key]} {
        fail "the sign-off report has no figure $key"
        continue
      }
      if {abs($value) > 1e-6} {
        fail "no $side path is timed in $mode at $corner"
        continue
      }
      set ours [expr {$value * 1e12}]
      set theirs [expr {[dict get $figures $key] * 1e3}]
      puts [format "%s %s %s: %.1f ps, sign-off %.1f ps" $mode $corner $side $ours $theirs]
      if {abs($ours - $theirs) > $tolerance} {
        fail [format "%s WNS in %s at %s is %.1f ps, sign-off's %.1f ps" $side $mode $corner $ours $theirs]
      }
    }
  }

  tree {
    # the clock tree paths of the level's Liberty view against the
    # latency of every register on each clock, timed on the netlist and
    # parasitics from an ideal edge at the port, as the views are written:
    # without the SDC's derates and driving cells, each block's clock pin
    # with the paths of its own view
    foreach lib [setting HANDOFF_LIBS] {
      quiet "read_liberty $lib" read_liberty $lib
    }
    quiet "read_verilog" read_verilog [readable HANDOFF_NETLIST]
    quiet "link_design $name" link_design $name
    quiet "read_spef" read_spef [readable HANDOFF_SPEF]

    set channel [open [readable HANDOFF_SDC]]
    set lines [split [read $channel] "\n"]
    close $channel
    set dropped {}
    set kept {}
    foreach line $lines {
      if {[regexp {^\s*(set_driving_cell|set_timing_derate)\M} $line -> command]} {
        if {[string match {*\\} $line]} {
          stop "$command goes on past its line and cannot be left out: $line"
        }
        dict incr dropped $command
        continue
      }
      lappend kept $line
    }
    if {![dict exists $dropped set_driving_cell]} {
      stop "[setting HANDOFF_SDC] has no set_driving_cell to leave out"
    }
    puts "left out of the SDC: $dropped"
    set ideal [file join [setting HANDOFF_WORK] [file rootname [file tail [setting HANDOFF_SDC]]]_ideal.sdc]
    set channel [open $ideal w]
    puts $channel [join $kept "\n"]
    close $channel
    quiet "read_sdc $ideal" read_sdc $ideal

    set lib [readable HANDOFF_LIB]
    set tolerance [setting HANDOFF_TOLERANCE_PS]
    foreach clock [all_clocks] {
      set clock_name [get_name $clock]
      set port [get_full_name [lindex [get_property $clock sources] 0]]
      set view [view_tree_paths $lib $name $port]
      set registers [clock_latency $clock_name]
      foreach key [lsort [dict keys $registers]] {
        set theirs [dict get $registers $key]
        if {![dict exists $view $key]} {
          fail [format "the view has no %s clock tree path on %s, where the registers see %s at %.1f ps" $key $port $clock_name $theirs]
          continue
        }
        set ours [dict get $view $key]
        puts [format "%s %s: view %.1f ps, registers %.1f ps" $clock_name $key $ours $theirs]
        if {abs($ours - $theirs) > $tolerance} {
          fail [format "%s %s is %.1f ps in the view and %.1f ps at the registers" $clock_name $key $ours $theirs]
        }
      }
      foreach key [dict keys $view] {
        if {![dict exists $registers $key]} {
          fail "the view has a $key clock tree path on $port, which no register of $clock_name shows"
        }
      }
    }
  }

  model {
    # the Liberty view of the block under a wrapper that instantiates it
    # with every port of the netlist, clocked as the SDC clocks it
    set ports [netlist_ports [readable HANDOFF_NETLIST] $name]
    set lib [readable HANDOFF_LIB]
    quiet "read_liberty $lib" read_liberty $lib
    set wrapper [file join [setting HANDOFF_WORK] ${name}_wrapper.v]
    set channel [open $wrapper w]
    puts $channel "module ${name}_wrapper ([join [lmap port $ports { lindex $port 0 }] {, }]);"
    foreach port $ports {
      lassign $port port direction width msb lsb
      puts $channel "  $direction [expr {$width ? "\[$msb:$lsb\] " : ""}]$port;"
    }
    puts $channel "  $name u_block ([join [lmap port $ports { format ".%s(%s)" [lindex $port 0] [lindex $port 0] }] {, }]);"
    puts $channel "endmodule"
    close $channel
    quiet "read_verilog $wrapper" read_verilog $wrapper
    quiet "link_design ${name}_wrapper" link_design ${name}_wrapper

    set bits [port_bits $ports]
    foreach {bit direction} $bits {
      set pin [get_pins -quiet "u_block/$bit"]
      if {![llength $pin]} {
        fail "the view of $name has no pin $bit"
        continue
      }
      set view_direction [get_property $pin direction]
      if {$view_direction ne $direction} {
        fail "pin $bit is $view_direction in the view and $direction in the netlist"
      }
    }

    # write_timing_model gives the supply ports as plain inputs without
    # arcs, so the view may have them beside the netlist's signal ports
    set supplies [lmap port [netlist_ports [readable HANDOFF_PG_NETLIST] $name] {
      expr {[lsearch -exact -index 0 $ports [lindex $port 0]] >= 0 ? [continue] : [lindex $port 0]}
    }]
    set extra {}
    foreach pin [get_pins u_block/*] {
      set bit [get_property $pin lib_pin_name]
      if {[dict exists $bits $bit]} {
        continue
      }
      if {$bit ni $supplies} {
        fail "pin $bit of the view is not a port of the netlist"
      } elseif {[llength [get_timing_edges -from $pin]] || [llength [get_timing_edges -to $pin]]} {
        fail "supply pin $bit of the view has timing arcs"
      } else {
        lappend extra $bit
      }
    }
    if {[llength $extra]} {
      puts "supply pins without arcs: [join $extra {, }]"
    }

    set channel [open [readable HANDOFF_SDC]]
    set clocks [regexp -all -inline -line {^create_clock -name (\S+) -period (\S+) \[get_ports \{(\S+)\}\]} [read $channel]]
    close $channel
    if {![llength $clocks]} {
      stop "[setting HANDOFF_SDC] creates no clock on a port"
    }
    set clock_ports {}
    foreach {- clock period port} $clocks {
      create_clock -name $clock -period $period [get_ports $port]
      lappend clock_ports $port
    }
    set first [lindex $clocks 1]
    set data_inputs [lmap port [get_ports -filter "direction == input"] { expr {[get_full_name $port] in $clock_ports ? [continue] : $port} }]
    set_input_delay 0 -clock $first $data_inputs
    set_output_delay 0 -clock $first [get_ports -filter "direction == output"]
    set setup [sta::worst_slack_cmd max]
    set hold [sta::worst_slack_cmd min]
    if {abs($setup) > 1e-6 || abs($hold) > 1e-6} {
      fail "the view of $name times no path from its ports on $first"
    }
    set outputs 0
    set checks 0
    foreach edge [concat {*}[get_timing_edges -of_objects [get_cells u_block]]] {
      if {[get_property [get_property $edge to_pin] direction] eq "output"} {
        incr outputs
      } else {
        incr checks
      }
    }
    if {!$outputs || !$checks} {
      fail "the view of $name has $outputs arcs to outputs and $checks to inputs"
    }
    puts "[file tail $lib]: [expr {[llength $bits] / 2}] signal pins, clocks [join $clock_ports {, }], $outputs arcs to outputs, $checks to inputs"
    puts [format "worst setup %.1f ps and hold %.1f ps on %s with every port at 0" [expr {$setup * 1e12}] [expr {$hold * 1e12}] $first]
  }

  default {
    stop "HANDOFF_CHECK is $check, not lef, timing, tree or model"
  }
}

if {$failures} {
  puts "handoff check $check: FAIL, $failures failures"
  exit 1
}
puts "handoff check $check: PASS"
