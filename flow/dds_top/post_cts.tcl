set_wire_rc -clock -layer M5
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
# a register that the tree builder hangs far from its clock driver sees a
# slow edge, so each one is reported. a buffer halfway would make it the
# latest register of the chip.
set far_limit [expr {40 * $dbu}]
set far_sinks 0
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  set net [$iterm getNet]
  if {[[$inst getMaster] isBlock] || $net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
  if {abs($x - $driver_x) + abs($y - $driver_y) > $far_limit} {
    utl::warn FLW 777 "clock tree: [$inst getName] is more than 40 um from its clock driver"
    incr far_sinks
  }
}
utl::info FLW 776 "clock tree: $far_sinks registers more than 40 um from their clock driver"

# slice insertion delay
# the slice's build measures the mean arrival at its registers and SRAMs
# from its clock pin, with the late derate, at SS
set insertion [open $::env(SLICE_INSERTION)]
set text [read $insertion]
close $insertion
if {![regexp {mean_ps ([0-9.]+)} $text -> slice_insertion]} {
  utl::error FLW 770 "slice clock: no mean_ps in $::env(SLICE_INSERTION)"
}

# balance points
# a region's registers and a slice's registers stand for one point each,
# at their mean arrival, and each point is delayed at its tap input
proc point_arrival {point} {
  upvar slice_insertion slice_insertion
  lassign $point kind name pins
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  set arrival [expr {$sum / [llength $pins]}]
  if {$kind eq "slice"} {
    set arrival [expr {$arrival + $slice_insertion}]
  }
  return $arrival
}

set points {}
foreach {node names} $::clock_regions {
  set pins {}
  foreach name $names {
    set master [[$block findInst $name] getMaster]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "CLK"} {
        lappend pins $name/[$mterm getName]
      }
    }
  }
  lassign [[$block findInst clock_region_tap_$node] getLocation] x y
  lappend points [list region $node $pins clock_region_tap_$node/A [list $x $y]]
}
foreach slice {u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7} {
  set pin_box [[[$block findInst $slice] findITerm core_clk] getBBox]
  set location [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  lappend points [list slice $slice [list $slice/core_clk] $slice/core_clk $location]
}

# delay chains
# Each point gets BUFx4 buffers in front of its tap or its slice pin, one
# at a time, while that brings it closer to the latest point. Its chain
# buffers are then swapped one by one to the size and Vt that comes
# closest, since the sizes alone differ by only a few ps.
# A point that needs less than half a buffer gets one trim buffer, kept
# only where it brings the point closer. Delaying one point lightens the
# trunk wire that it hangs on, so every point is measured and balanced a
# second time.
set chain_cell BUFx4_ASAP7_75t_L
set trim_cells {BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}
set chain_limit 24
set close_enough 3.0
set step 30.0
set chain_buffers 0
foreach pass {1 2} {
  set target 0.0
  foreach point $points {
    set arrival [point_arrival $point]
    set start($pass,[lindex $point 1]) $arrival
    if {$pass == 1} {
      utl::info FLW 782 [format "clock tree: %s %s before balancing at %.1f ps" {*}[lrange $point 0 1] $arrival]
    }
    set target [expr {max($target, $arrival)}]
  }
  utl::info FLW 783 [format "clock tree: pass %d balances every point to %.1f ps, slice insertion %.1f ps" \
    $pass $target $slice_insertion]
  foreach point $points {
    lassign $point kind name pins load_pin location
    set location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
    set load_iterm [sta::sta_to_db_pin [get_pins $load_pin]]
    set arrival [point_arrival $point]
    set chain {}
    while {[llength $chain] < $chain_limit && $target - $arrival > $step / 2.0} {
      insert_buffer -buffer_cell $chain_cell -net [[$load_iterm getNet] getName] -load_pins [list $load_pin] \
        -location $location -buffer_name clock_delay -net_name clock_delay_chain
      lappend chain [[[[$load_iterm getNet] getFirstOutput] getInst] getName]
      estimate_parasitics -placement
      set before $arrival
      set arrival [point_arrival $point]
      set step [expr {$arrival - $before}]
      if {$step <= 0} {
        utl::error FLW 773 "clock tree: a buffer in front of $load_pin added no delay"
      }
    }
    set trial ""
    if {$chain eq {} && $target - $arrival > $close_enough} {
      insert_buffer -buffer_cell $chain_cell -net [[$load_iterm getNet] getName] -load_pins [list $load_pin] \
        -location $location -buffer_name clock_trim -net_name clock_delay_chain
      set trial [[[[$load_iterm getNet] getFirstOutput] getInst] getName]
      set chain [list $trial]
      set error_before [expr {abs($target - $arrival)}]
    }
    foreach buffer $chain {
      if {abs($target - $arrival) <= $close_enough} {
        break
      }
      set best_cell [[[$block findInst $buffer] getMaster] getName]
      set best_error [expr {abs($target - $arrival)}]
      foreach cell $trim_cells {
        replace_cell $buffer $cell
        estimate_parasitics -placement
        set error [expr {abs($target - [point_arrival $point])}]
        if {$error < $best_error} {
          set best_cell $cell
          set best_error $error
        }
      }
      replace_cell $buffer $best_cell
      estimate_parasitics -placement
      set arrival [point_arrival $point]
    }
    if {$trial ne "" && abs($target - $arrival) >= $error_before} {
      remove_buffers $trial
      estimate_parasitics -placement
      set arrival [point_arrival $point]
      set chain {}
    }
    incr chain_buffers [llength $chain]
    utl::info FLW 774 [format "clock tree: pass %d, %s %s from %.1f to %.1f ps with %d buffers" \
      $pass $kind $name $start($pass,$name) $arrival [llength $chain]]
  }
}
utl::info FLW 784 "clock tree: $chain_buffers delay buffers in front of the taps and slice pins"

# constraints again, since the tree has changed
source $::env(CLOCK_TREE_SDC)
estimate_parasitics -placement

# long channel nets
# the placement's repair left buffers over 110 um apart on some channel
# nets, whose extracted slew then broke the 320 ps limit at SS, so long
# wires are buffered again at 80 um before timing repair
repair_design -max_wire_length 80 -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

# repair at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
