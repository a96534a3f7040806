proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
  return $::env($name)
}

# a command whose output holds a warning or an error stops the session, so
# that no view is written from a partly read design
proc quiet {what args} {
  sta::redirect_string_begin
  set code [catch {uplevel #0 $args} message]
  set output [sta::redirect_string_end]
  puts -nonewline $output
  if {$code} {
    puts "FAIL $what: $message"
    exit 1
  }
  foreach line [split $output "\n"] {
    if {[regexp {^(\[?WARNING|\[?ERROR|Warning|Error)} $line]} {
      puts "FAIL $what: $line"
      exit 1
    }
  }
}

# clock tree paths
# write_timing_model takes a clock's tree paths at the top from the slices'
# clock pins alone, without the slice's own insertion behind each pin and
# without the top's registers: core_clk read 138.8 to 170.3 ps at SS in
# run handoff-2, while its registers see it from 140.1 ps (a slice pin) to
# 354.9 ps. Every clock is therefore written anew, as the earliest and the
# latest arrival at any register on it, each block's clock pin counting
# with the min and max clock tree path of its own view. The block's view is
# one of HANDOFF_LIBS, and its derates are those that it was written with.
# A register clocked through an inversion (the test_tdo register on the
# falling edge of test_clk) gives the negative-unate paths, counted from
# the port's opposite edge.

# min and max clock tree paths, rise and fall, of one pin of a view
proc view_clock_paths {file cell pin} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set at [string first "cell (\"$cell\")" $text]
  if {$at < 0} {
    set at [string first "cell(\"$cell\")" $text]
  }
  set at [string first "pin(\"$pin\")" $text $at]
  if {$at < 0} {
    puts "FAIL $file has no pin $pin of $cell"
    exit 1
  }
  set paths [dict create]
  set rest [string range $text $at end]
  set end [string first "\n    pin(" $rest 1]
  if {$end > 0} {
    set rest [string range $rest 0 $end]
  }
  foreach {all sense type rise fall} [regexp -all -inline {timing_sense : (\w+);\s*timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("([-0-9.]+)"\);} $rest] {
    if {$sense ne "positive_unate"} {
      puts "FAIL $file: a $sense ${type}_clock_tree_path on $cell/$pin, which is not read here"
      exit 1
    }
    dict set paths ${type}_rise $rise
    dict set paths ${type}_fall $fall
  }
  if {[dict size $paths] != 4} {
    puts "FAIL $file: $cell/$pin has not both clock tree paths"
    exit 1
  }
  return $paths
}

proc clock_tree_paths {model} {
  # the hardened blocks' views among the libraries read
  set views [dict create]
  foreach lib [setting HANDOFF_LIBS] {
    if {[regexp {^(dds_slice)_\w+\.lib$} [file tail $lib] -> cell]} {
      dict set views $cell $lib
    }
  }
  set channel [open $model]
  set lines [split [read $channel] "\n"]
  close $channel

  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set port_name [get_full_name [lindex [get_property $clock sources] 0]]
    set pins [all_registers -clock_pins -clock $clock_name]
    if {![llength $pins]} {
      puts "FAIL clock $clock_name reaches no register"
      exit 1
    }

    # earliest and latest arrival by sense and by the register pin's edge,
    # from the port's edge that starts each path
    set measured [dict create]
    set blocks 0
    foreach pin $pins {
      set pin_name [get_full_name $pin]
      set cell [get_property [get_cells -of_objects $pin] ref_name]
      set inside {}
      if {[dict exists $views $cell]} {
        set inside [view_clock_paths [dict get $views $cell] $cell [get_property $pin lib_pin_name]]
        incr blocks
      }
      # a vertex holds paths only once a query has searched its arrivals
      get_property $pin arrival_max_rise
      set reached 0
      foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
          foreach side {min max} {
            set iterator [$vertex path_iterator $edge $side]
            while {[$iterator has_next]} {
              set path [$iterator next]
              set start [$path start_path]
              if {[get_full_name [$start pin]] ne $port_name} {
                continue
              }
              switch -- [$start edge] {
                ^ { set start_edge rise }
                v { set start_edge fall }
                default {
                  puts "FAIL a path of $clock_name to $pin_name starts on the edge [$start edge]"
                  exit 1
                }
              }
              set sense [expr {$start_edge eq $edge ? "positive_unate" : "negative_unate"}]
              set delay [sta::time_sta_ui [expr {[$path arrival] - [$start arrival]}]]
              if {[llength $inside]} {
                set delay [expr {$delay + [dict get $inside ${side}_$edge]}]
              }
              set key "$sense ${side}_$edge"
              if {![dict exists $measured $key]} {
                dict set measured $key $delay
              } elseif {$side eq "min"} {
                dict set measured $key [expr {min([dict get $measured $key], $delay)}]
              } else {
                dict set measured $key [expr {max([dict get $measured $key], $delay)}]
              }
              incr reached
            }
            $iterator finish
          }
        }
      }
      if {!$reached} {
        puts "FAIL register clock pin $pin_name has no arrival from $port_name"
        exit 1
      }
    }

    # the port's clock tree paths in the model
    set inside_pin 0
    set group ""
    set type ""
    set sense ""
    set written [dict create]
    set kept {}
    foreach line $lines {
      if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
        set inside_pin [expr {$name eq $port_name}]
      }
      if {$inside_pin} {
        regexp {timing_sense : (\w+);} $line -> sense
        regexp {timing_type : (\w+);} $line -> type
        regexp {^\s*(cell_rise|cell_fall)\(scalar\)} $line -> group
        if {[regexp {^(\s*)values\("([-0-9.]+)"\);$} $line -> pad value] \
          && [regexp {^(min|max)_clock_tree_path$} $type -> side]} {
          set key "$sense ${side}_[string range $group 5 end]"
          if {![dict exists $measured $key]} {
            puts "FAIL the model has a $sense ${side}_clock_tree_path on $port_name, which no register shows"
            exit 1
          }
          if {[dict exists $written $key]} {
            puts "FAIL the model has two $key clock tree paths on $port_name"
            exit 1
          }
          set figure [dict get $measured $key]
          puts [format "%s %s: model %.1f, registers %.1f" $clock_name $key $value $figure]
          set line "${pad}values(\"[format %.5f $figure]\");"
          dict set written $key 1
        }
      }
      lappend kept $line
    }
    foreach key [dict keys $measured] {
      if {![dict exists $written $key]} {
        puts "FAIL registers see $clock_name as $key, and the model has no such clock tree path on $port_name"
        exit 1
      }
    }
    set lines $kept
    puts "$clock_name: clock tree paths from [llength $pins] register clock pins, $blocks of them on hardened blocks"
  }
  set channel [open $model w]
  puts -nonewline $channel [join $lines "\n"]
  close $channel
}

set view [setting HANDOFF_VIEW]
set name [setting HANDOFF_NAME]
set out [setting HANDOFF_OUT]
file delete -force $out

# the kit's own libraries give timing groups on output pins, which OpenSTA
# skips with a warning
suppress_message STA 1212
if {$view in {liberty sdc}} {
  foreach lib [setting HANDOFF_LIBS] {
    quiet "read_liberty $lib" read_liberty $lib
  }
}
quiet "read_db" read_db [setting HANDOFF_DB]
set block [ord::get_db_block]
if {[$block getName] ne $name} {
  puts "FAIL [setting HANDOFF_DB] holds [$block getName], not $name"
  exit 1
}

# the mean clock arrivals that the SDC asks for are taken from the
# extracted wires, as in sign-off
if {$view in {liberty sdc}} {
  quiet "read_spef" read_spef [setting HANDOFF_SPEF]
  set ::clock_tree_built 1
}

switch $view {
  lef {
    set raw $out.raw
    write_abstract_lef -bloat_occupied_layers $raw

    # the die polygon's own obstructions fill the notch, where the link PHY
    # must be placed, so every obstruction is cut back to the die polygon.
    # the notch cells are the cells of the grid of polygon coordinates that
    # lie outside the polygon.
    set points {}
    set polygon [[$block getDieAreaPolygon] getPoints]
    for {set i 0} {$i < [$polygon size]} {incr i} {
      lappend points [list [[$polygon get $i] getX] [[$polygon get $i] getY]]
    }
    set xs [lsort -integer -unique [lmap point $points { lindex $point 0 }]]
    set ys [lsort -integer -unique [lmap point $points { lindex $point 1 }]]
    set outside {}
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
      for {set j 0} {$j < [llength $ys] - 1} {incr j} {
        set x [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2.0}]
        set y [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2.0}]
        set inside 0
        set count [llength $points]
        for {set k 0} {$k < $count} {incr k} {
          lassign [lindex $points $k] xa ya
          lassign [lindex $points [expr {($k + 1) % $count}]] xb yb
          if {($ya > $y) != ($yb > $y) && $x < $xa + ($xb - $xa) * ($y - $ya) / double($yb - $ya)} {
            set inside [expr {!$inside}]
          }
        }
        if {!$inside} {
          lappend outside [list [lindex $xs $i] [lindex $ys $j] [lindex $xs $i+1] [lindex $ys $j+1]]
        }
      }
    }
    puts "notch cells (dbu): $outside"

    set units [$block getDbUnitsPerMicron]
    set channel [open $raw]
    set lines [split [read $channel] "\n"]
    close $channel
    set kept {}
    set in_obs 0
    set cut 0
    foreach line $lines {
      if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obs 1
      } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
        set in_obs 0
      }
      if {!$in_obs || ![regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> indent x1 y1 x2 y2]} {
        if {$in_obs && [regexp {^\s*POLYGON} $line]} {
          puts "FAIL the abstract has an obstruction polygon, which is not cut back: $line"
          exit 1
        }
        lappend kept $line
        continue
      }
      set pieces [list [lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $units)} }]]
      foreach box $outside {
        lassign $box ox1 oy1 ox2 oy2
        set next {}
        foreach piece $pieces {
          lassign $piece px1 py1 px2 py2
          if {$px2 <= $ox1 || $px1 >= $ox2 || $py2 <= $oy1 || $py1 >= $oy2} {
            lappend next $piece
            continue
          }
          if {$px1 < $ox1} { lappend next [list $px1 $py1 $ox1 $py2] }
          if {$px2 > $ox2} { lappend next [list $ox2 $py1 $px2 $py2] }
          set mx1 [expr {max($px1, $ox1)}]
          set mx2 [expr {min($px2, $ox2)}]
          if {$py1 < $oy1} { lappend next [list $mx1 $py1 $mx2 $oy1] }
          if {$py2 > $oy2} { lappend next [list $mx1 $oy2 $mx2 $py2] }
          incr cut
        }
        set pieces $next
      }
      foreach piece $pieces {
        lappend kept "${indent}RECT [join [lmap value $piece { expr {$value / double($units)} }]] ;"
      }
    }
    set channel [open $out w]
    puts -nonewline $channel [join $kept "\n"]
    close $channel
    file delete $raw
    puts "$out: $cut obstructions cut back to the die polygon"
  }

  liberty {
    # the view is timed in the flow's own mode, which leaves scan and BIST
    # free, so that it holds the arcs of every mode. the SDC is read without
    # its driving cell, which write_timing_model would add into every arc,
    # and without its derates, which the chip applies to the block's arcs
    # itself.
    set channel [open [setting HANDOFF_SDC]]
    set lines [split [read $channel] "\n"]
    close $channel
    set dropped {}
    set kept {}
    foreach line $lines {
      if {[regexp {^\s*(set_driving_cell|set_timing_derate)\M} $line -> command]} {
        if {[string match {*\\} $line]} {
          puts "FAIL $command goes on past its line and cannot be left out: $line"
          exit 1
        }
        dict incr dropped $command
        continue
      }
      lappend kept $line
    }
    if {![dict exists $dropped set_driving_cell]} {
      puts "FAIL [setting HANDOFF_SDC] has no set_driving_cell to leave out"
      exit 1
    }
    puts "left out of the SDC: $dropped"
    set abstract_sdc [file rootname $out].sdc
    set channel [open $abstract_sdc w]
    puts $channel [join $kept "\n"]
    close $channel
    set ::env(SDC_MODE) flow
    quiet "read_sdc $abstract_sdc" read_sdc $abstract_sdc
    file delete $abstract_sdc
    quiet "write_timing_model" write_timing_model -library_name [setting HANDOFF_LIBRARY] -cell_name $name $out
    clock_tree_paths $out
  }

  sdc {
    set ::env(SDC_MODE) [setting HANDOFF_MODE]
    quiet "read_sdc" read_sdc [setting HANDOFF_SDC]
    write_sdc -no_timestamp -digits 6 $out
  }

  bumps {
    source [setting HANDOFF_BUMPS_SCRIPT]
    set channel [open $out w]
    puts $channel "column\trow\tx_um\ty_um\tnet\tpad_um"
    foreach site [bump_sites] {
      lassign $site column row x y net
      puts $channel [format "%d\t%d\t%.3f\t%.3f\t%s\t%.1f" $column $row $x $y $net $::pad_size]
    }
    close $channel
  }

  default {
    puts "FAIL HANDOFF_VIEW is $view, not lef, liberty, sdc or bumps"
    exit 1
  }
}

if {![file exists $out] || [file size $out] == 0} {
  puts "FAIL $out was not written"
  exit 1
}
puts "$out: written"
