set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# constraints with the built tree
# the flow erases SDC_FILE before this stage, so the constraints come in
# under a name of their own. the port budgets count from the mean clock
# arrival, which is known only now.
set ::clock_tree_built 1
source $::env(CLOCK_TREE_SDC)
estimate_parasitics -placement

# far clock sinks
# the tree builder can hang a register on an upper tree net far from the
# net's driver, whose wire then gives the clock pin a slow edge. each such
# register gets a buffer of its own halfway along that wire.
set far_limit [expr {40 * $dbu}]
set far_sinks 0
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set driver ""
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver [$other getInst]
    }
  }
  if {$driver eq ""} {
    continue
  }
  lassign [$inst getLocation] x y
  lassign [$driver getLocation] driver_x driver_y
  if {abs($x - $driver_x) + abs($y - $driver_y) > $far_limit} {
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [$net getName] -load_pins [list [get_full_name $pin]] \
      -location [list [expr {($x + $driver_x) / 2.0 / $dbu}] [expr {($y + $driver_y) / 2.0 / $dbu}]] \
      -buffer_name far_clock_buffer -net_name far_clock_sink
    incr far_sinks
  }
}
utl::info FLW 776 "clock tree: $far_sinks registers more than 40 um from their clock driver get a buffer"

estimate_parasitics -placement

# slice insertion delay
# the slice's view gives the spread of its own tree as a min and a max
# clock tree path from its clock pin, and their mean stands for the
# arrival at its registers
set liberty [open $::env(SLICE_LIBERTY)]
set text [read $liberty]
close $liberty
foreach kind {min max} {
  set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
  if {![regexp $pattern $text -> value]} {
    utl::error FLW 770 "slice clock: no ${kind}_clock_tree_path in $::env(SLICE_LIBERTY)"
  }
  set path($kind) $value
}
set slice_insertion [expr {($path(min) + $path(max)) / 2.0}]

# mean arrival at the top's registers
proc top_register_mean {} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock core_clk -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "dds_slice"} {
      continue
    }
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  if {$count == 0} {
    utl::error FLW 771 "slice clock: no top register on core_clk"
  }
  return [expr {$sum / $count}]
}
set top_mean [top_register_mean]
set target [expr {$top_mean - $slice_insertion}]
utl::info FLW 772 [format "slice clock: top registers at %.1f ps, slice insertion %.1f ps, slice pins wanted at %.1f ps" \
  $top_mean $slice_insertion $target]

# pin buffers
# the macro tree can leave a slice clock pin at the end of a long wire
# that it shares with another slice, so every pin first gets a buffer of
# its own beside it
set slices {u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7}
foreach slice $slices {
  set iterm [[$block findInst $slice] findITerm core_clk]
  set pin_box [$iterm getBBox]
  set x [expr {double([$pin_box xMin] + [$pin_box xMax]) / 2 / $dbu}]
  set y [expr {double([$pin_box yMin] + [$pin_box yMax]) / 2 / $dbu}]
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [[$iterm getNet] getName] -load_pins [list $slice/core_clk] \
    -location [list $x $y] -buffer_name slice_clock_buffer -net_name slice_clock_pin
}
estimate_parasitics -placement

# delay chains
# each slice clock pin that arrives early gets buffers in front of it,
# one at a time, until it lies within half a buffer of the target. a
# slice pin that arrives late is only reported, because only the top's
# own tree could be slowed for it.
set chain_cell BUFx4_ASAP7_75t_L
set chain_limit 24
# a chain buffer's delay, as first estimate, which each added buffer
# then measures again
set step 30.0
foreach slice $slices {
  set pin [get_pins $slice/core_clk]
  set iterm [[$block findInst $slice] findITerm core_clk]
  set pin_box [$iterm getBBox]
  set x [expr {double([$pin_box xMin] + [$pin_box xMax]) / 2 / $dbu}]
  set y [expr {double([$pin_box yMin] + [$pin_box yMax]) / 2 / $dbu}]
  set start [get_property $pin arrival_max_rise]
  set arrival $start
  set added 0
  while {$added < $chain_limit} {
    set lag [expr {$target - $arrival}]
    if {$lag < $step / 2.0} {
      break
    }
    insert_buffer -buffer_cell $chain_cell -net [[$iterm getNet] getName] -load_pins [list $slice/core_clk] \
      -location [list $x $y] -buffer_name slice_clock_delay -net_name slice_clock_chain
    incr added
    estimate_parasitics -placement
    set before $arrival
    set arrival [get_property $pin arrival_max_rise]
    set step [expr {$arrival - $before}]
    if {$step <= 0} {
      utl::error FLW 773 "slice clock: a buffer in front of $slice added no delay"
    }
  }
  utl::info FLW 774 [format "slice clock: %s pin from %.1f to %.1f ps with %d buffers (registers at %.1f ps)" \
    $slice $start $arrival $added [expr {$arrival + $slice_insertion}]]
  if {$arrival > $target + 20.0} {
    utl::warn FLW 775 [format "slice clock: %s arrives %.1f ps after its target" $slice [expr {$arrival - $target}]]
  }
}

# constraints again, since the tree has changed
source $::env(CLOCK_TREE_SDC)
estimate_parasitics -placement

# repair at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
