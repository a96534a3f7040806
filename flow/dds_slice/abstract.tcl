set view $::env(ABSTRACT_VIEW)
set directory $::env(ABSTRACT_DIR)

# one corner a session, so that every view keeps its own clock to output
switch $view {
  slow {
    set libs $::env(SLOW_LIB_FILES)
  }
  fast {
    set libs $::env(FAST_LIB_FILES)
  }
  typical - lef {
    set libs [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]
  }
  default {
    error "abstract.tcl: unknown view $view"
  }
}
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(ABSTRACT_DB)

# a routed slice is timed on its extracted parasitics and its built tree
set routed [expr {$::env(ABSTRACT_SPEF) ne ""}]
if {$routed} {
  read_spef $::env(ABSTRACT_SPEF)
  set ::clock_tree_built 1
}

if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $directory/dds_slice.lef
  exit
}

# constraints
# the SDC is read without a driving cell, which would add the driver into
# every arc, and in flow mode, so that the scan and BIST pins keep theirs
set ::env(SDC_MODE) flow
set ::env(SDC_ABSTRACT) 1
read_sdc $::env(SDC_FILE)

# annotation, again after any change of an output load, since a load set
# after the parasitics is timed only once they are read again
proc annotate {} {
  if {$::routed} {
    read_spef $::env(ABSTRACT_SPEF)
  } else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
  }
}
if {!$routed} {
  annotate
}

# figures
# write_timing_model leaves the derates out, times every path from ideal
# clock and input edges and builds each output's table from its driver
# alone, without the wire to the pin. The input checks are therefore taken
# again as tables of the clock's and the input's slew, and the output arcs
# as tables of the clock's slew and the load, all on the derated slice.
# The clock tree paths are moved by what the derates change.
proc finite {args} {
  foreach value $args {
    if {![string is double -strict $value] || !(abs($value) < 1e9)} {
      return 0
    }
  }
  return 1
}

# arrival and slew at each output
proc output_figures {} {
  set found [dict create]
  foreach port [all_outputs] {
    set pin [sta::get_port_pin $port]
    foreach edge {rise fall} {
      set figures [list late [get_property $pin arrival_max_$edge] early [get_property $pin arrival_min_$edge] \
        late_slew [get_property $pin slew_max_$edge] early_slew [get_property $pin slew_min_$edge]]
      if {[finite {*}[dict values $figures]]} {
        dict for {name value} $figures {
          dict set found [get_full_name $port] ${name}_$edge $value
        }
      }
    }
  }
  return $found
}

# required time at each input
proc input_figures {} {
  set found [dict create]
  foreach port [all_inputs -no_clocks] {
    set pin [sta::get_port_pin $port]
    foreach edge {rise fall} {
      set late [get_property $pin arrival_max_$edge]
      set early [get_property $pin arrival_min_$edge]
      set setup [get_property $pin slack_max_$edge]
      set hold [get_property $pin slack_min_$edge]
      if {[finite $late $setup]} {
        dict set found [get_full_name $port] setup_$edge [expr {$setup + $late}]
      }
      if {[finite $early $hold]} {
        dict set found [get_full_name $port] hold_$edge [expr {$early - $hold}]
      }
    }
  }
  return $found
}

# clock tree latency
proc clock_figures {} {
  set found [dict create]
  foreach edge {rise fall} {
    set early {}
    set late {}
    foreach pin [all_registers -clock_pins] {
      set pin_early [get_property $pin arrival_min_$edge]
      set pin_late [get_property $pin arrival_max_$edge]
      if {[finite $pin_early $pin_late]} {
        lappend early $pin_early
        lappend late $pin_late
      }
    }
    dict set found core_clk min_$edge [tcl::mathfunc::min {*}$early]
    dict set found core_clk max_$edge [tcl::mathfunc::max {*}$late]
  }
  return $found
}
set plain [dict merge [input_figures] [clock_figures]]

set model $directory/dds_slice_$view.model
write_timing_model -library_name dds_slice_$view -cell_name dds_slice $model
set channel [open $model]
set lines [split [string trimright [read $channel] "\n"] "\n"]
close $channel
file delete $model

# on-chip variation, as the slice's own sign-off sets it
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set derated [clock_figures]

# input checks at each slew of the clock and of the input
set clock_port [get_ports core_clk]
set data_inputs [all_inputs -no_clocks]
set clock_slews {0 10 20 40 80}
set slews {0 10 20 40 80 160 320 640}
set slewed [dict create]
foreach clock_slew $clock_slews {
  set_input_transition $clock_slew $clock_port
  foreach slew $slews {
    set_input_transition $slew $data_inputs
    dict set slewed $clock_slew $slew [input_figures]
  }
}
set_input_transition 0 $data_inputs

# outputs at each slew of the clock, with no load and with each load of
# the model's table, in place of the SDC's load
set at [lsearch -regexp $lines {^\s*lu_table_template\(template_1\)}]
if {$at < 0 || ![regexp {index_1\("([^"]+)"\)} [join [lrange $lines $at [expr {$at + 3}]]] -> index]} {
  error "abstract.tcl: the model's output table template is not found"
}
set loads [lmap load [split $index ,] { string trim $load }]
set loaded [dict create]
foreach load [concat 0 $loads] {
  set_load $load [all_outputs]
  annotate
  foreach clock_slew $clock_slews {
    set_input_transition $clock_slew $clock_port
    dict set loaded $clock_slew $load [output_figures]
  }
}

# one output figure, a row for each clock slew and a column for each load
proc output_rows {pin figure {unloaded 0}} {
  lmap clock_slew $::clock_slews {
    lmap load $::loads {
      if {$unloaded} {
        set load 0
      }
      set figures [dict get $::loaded $clock_slew $load]
      if {![dict exists $figures $pin $figure]} {
        error "abstract.tcl: $pin has an arc in the model, but its $figure is not timed"
      }
      format %.5f [dict get $figures $pin $figure]
    }
  }
}

# One input check, a row for each clock slew and a column for each input
# slew. The model's value moves by what the required time changes, so
# setup needs the data earlier by what it fell and hold later by what it
# rose.
proc check_rows {pin check edge base} {
  if {![dict exists $::plain $pin ${check}_$edge]} {
    error "abstract.tcl: $pin has a $check check in the model, but no timed $edge path"
  }
  set before [dict get $::plain $pin ${check}_$edge]
  lmap clock_slew $::clock_slews {
    lmap slew $::slews {
      set figures [dict get $::slewed $clock_slew $slew]
      if {![dict exists $figures $pin ${check}_$edge]} {
        error "abstract.tcl: $pin has a $check check in the model, but no timed $edge path"
      }
      set move [expr {[dict get $figures $pin ${check}_$edge] - $before}]
      format %.5f [expr {$check eq "setup" ? $base - $move : $base + $move}]
    }
  }
}

# values of one table
proc table_values {block table} {
  set inside 0
  foreach line $block {
    if {[regexp {^\s*(\w+)\(\w+\) \{$} $line -> name]} {
      set inside [expr {$name eq $table}]
    }
    if {$inside && [regexp {^\s*values\("([^"]+)"\);$} $line -> values]} {
      return [lmap value [split $values ,] { string trim $value }]
    }
  }
  error "abstract.tcl: no $table table in a timing group"
}

# a timing group with tables written anew, each as template, indices and rows
proc rewritten {block tables} {
  set result {}
  set skip ""
  foreach line $block {
    if {$skip ne ""} {
      if {$line eq $skip} {
        lappend result $line
        set skip ""
      }
      continue
    }
    if {[regexp {^(\s*)(\w+)\(\w+\) \{$} $line -> pad table] && [dict exists $tables $table]} {
      lassign [dict get $tables $table] template indices rows
      lappend result "${pad}${table}(${template}) \{"
      set number 0
      foreach values $indices {
        lappend result "${pad}  index_[incr number](\"[join $values {, }]\");"
      }
      lappend result "${pad}  values([join [lmap row $rows { string cat \" [join $row {, }] \" }] {, }]);"
      set skip "$pad\}"
      continue
    }
    lappend result $line
  }
  return $result
}

# derated arcs
# Each clock-to-output arc takes the latest arrival and slew under a load
# lumped at the pin, and gets a twin with the earliest under no load. A
# lumped load slows an output with a long wire inside the slice more than
# the top's own net does, so only the unloaded figures bound hold. The
# timer takes the smaller of two parallel arcs for hold and the larger for
# setup. Of two like arcs between the same pins it keeps one, so the twin
# carries a condition on core_clk, which no mode holds constant. The
# top's derate applies to both arcs once more.
#
# A data input's wire inside the slice sits behind its own resistance, which
# the pin's lumped capacitance leaves out, so the earliest timing at the
# top gives the pin no capacitance. The clock pin keeps its own.
set written {}
set block {}
set pin ""
set direction ""
set count [dict create]
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set direction ""
  }
  regexp {^\s*direction : (\w+);$} $line -> direction
  if {![llength $block] && [regexp {^(\s*)timing\(\) \{$} $line -> indent]} {
    set block [list $line]
    continue
  }
  if {![llength $block]} {
    lappend written $line
    if {$direction eq "input" && $pin ne "core_clk" && [regexp {^(\s*)capacitance : ([0-9.]+);$} $line -> pad capacitance]} {
      lappend written "${pad}rise_capacitance_range (0, $capacitance);" "${pad}fall_capacitance_range (0, $capacitance);"
    }
    continue
  }
  lappend block $line
  if {$line ne "$indent\}"} {
    continue
  }
  if {![regexp {timing_type : (\w+);} [join $block] -> type]} {
    error "abstract.tcl: a timing group of $pin has no timing type"
  }
  switch $type {
    rising_edge {
      foreach side {late early} {
        set tables [dict create]
        set unloaded [expr {$side eq "early"}]
        foreach edge {rise fall} {
          dict set tables cell_$edge [list clock_slew_load [list $clock_slews $loads] [output_rows $pin ${side}_$edge $unloaded]]
          dict set tables ${edge}_transition [list clock_slew_load [list $clock_slews $loads] [output_rows $pin ${side}_slew_$edge $unloaded]]
        }
        foreach line [rewritten $block $tables] {
          lappend written $line
          if {$side eq "early" && [regexp {^(\s*)timing_type : rising_edge;$} $line -> pad]} {
            lappend written "${pad}when : \"core_clk\";"
          }
        }
      }
    }
    setup_rising - hold_rising {
      set check [lindex [split $type _] 0]
      set tables [dict create]
      foreach edge {rise fall} {
        set base [table_values $block ${edge}_constraint]
        dict set tables ${edge}_constraint [list clock_data_slew [list $clock_slews $slews] [check_rows $pin $check $edge $base]]
      }
      lappend written {*}[rewritten $block $tables]
    }
    min_clock_tree_path - max_clock_tree_path {
      set side [lindex [split $type _] 0]
      # the model's own figure must be the one measured here, which counts
      # the falling latency from the clock's falling edge
      set tables [dict create]
      foreach edge {rise fall} {
        set value [table_values $block cell_$edge]
        set edge_time [sta::time_sta_ui [[sta::find_clock core_clk] time $edge]]
        set measured [expr {[dict get $plain core_clk ${side}_$edge] - $edge_time}]
        if {abs($value - $measured) > 0.5} {
          error "abstract.tcl: the model's ${side}_clock_tree_path $edge is $value, the registers give $measured"
        }
        set moved [expr {$value + [dict get $derated core_clk ${side}_$edge] - [dict get $plain core_clk ${side}_$edge]}]
        dict set tables cell_$edge [list scalar {} [list [list [format %.5f $moved]]]]
      }
      lappend written {*}[rewritten $block $tables]
    }
    default {
      error "abstract.tcl: $pin has a $type arc, which is not derated here"
    }
  }
  dict incr count $type
  set block {}
}
foreach type {rising_edge setup_rising hold_rising min_clock_tree_path max_clock_tree_path} {
  if {![dict exists $count $type]} {
    error "abstract.tcl: the model has no $type arc"
  }
}

# the templates of the new tables, ahead of the model's own
regexp {^(\s*)} [lindex $written $at] -> pad
set written [linsert $written $at \
  "${pad}lu_table_template(clock_slew_load) \{" \
  "${pad}  variable_1 : input_net_transition;" \
  "${pad}  variable_2 : total_output_net_capacitance;" \
  "${pad}  index_1(\"[join $clock_slews {, }]\");" \
  "${pad}  index_2(\"[join $loads {, }]\");" \
  "${pad}\}" \
  "${pad}lu_table_template(clock_data_slew) \{" \
  "${pad}  variable_1 : related_pin_transition;" \
  "${pad}  variable_2 : constrained_pin_transition;" \
  "${pad}  index_1(\"[join $clock_slews {, }]\");" \
  "${pad}  index_2(\"[join $slews {, }]\");" \
  "${pad}\}"]

set channel [open $directory/dds_slice_$view.lib w]
puts $channel [join $written "\n"]
close $channel
puts "abstract.tcl: dds_slice_$view.lib derated, arcs [join [lmap {type number} $count { list $type $number }] {, }]"
