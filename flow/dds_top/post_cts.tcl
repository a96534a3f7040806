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
# from its clock pin, with the late derate, at SS and at FF
foreach {corner variable} {slow SLICE_INSERTION fast SLICE_INSERTION_FAST} {
  set insertion [open $::env($variable)]
  set text [read $insertion]
  close $insertion
  if {![regexp {mean_ps ([0-9.]+)} $text -> slice_insertion($corner)]} {
    utl::error FLW 770 "slice clock: no mean_ps in $::env($variable)"
  }
}

# balance points
# A region's registers and a slice's registers stand for one point each,
# at their mean arrival at SS and at FF. A chain shifts every register of
# its point alike, so each trial reads only 8 of them, evenly spread, and
# adds their shift to the full mean taken at the start of the pass, since
# an FF arrival needs a report of its own.
proc pin_arrival {pin corner} {
  if {$corner eq "slow"} {
    return [get_property [get_pins $pin] arrival_max_rise]
  }
  sta::redirect_string_begin
  report_arrival -scene fast $pin
  set text [sta::redirect_string_end]
  if {![regexp {\(core_clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> value]} {
    utl::error FLW 771 "clock tree: no rising core_clk arrival at $pin at FF"
  }
  return $value
}

proc mean_arrival {pins corner} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [pin_arrival $pin $corner]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc sample_pins {pins} {
  set stride [expr {max(1, [llength $pins] / 8)}]
  set sample {}
  for {set i 0} {$i < [llength $pins]} {incr i $stride} {
    lappend sample [lindex $pins $i]
  }
  return $sample
}

proc measure_point {point} {
  upvar slice_insertion slice_insertion full full sampled sampled
  lassign $point kind name pins
  foreach corner {slow fast} {
    set offset [expr {$kind eq "slice" ? $slice_insertion($corner) : 0.0}]
    set full($name,$corner) [expr {[mean_arrival $pins $corner] + $offset}]
    set sampled($name,$corner) [mean_arrival [sample_pins $pins] $corner]
  }
}

proc point_arrival {point corner} {
  upvar full full sampled sampled
  lassign $point kind name pins
  return [expr {$full($name,$corner) + [mean_arrival [sample_pins $pins] $corner] - $sampled($name,$corner)}]
}

# A point's error is its larger distance from the targets at SS and FF.
# The placement estimate puts more delay on the long trunk wires than the
# extraction does, so it shows a larger gap at FF than the route will
# have, and a point may lie at most slow_allowance after the target at SS.
# 16 ps is where the slices' distances from the top's port registers at SS
# and at FF come out equal for a gap of 27 ps at FF on the extraction and
# chains that keep 0.6 of their SS delay (27 - 0.6 x 16 = 17).
proc point_error {point} {
  upvar target target full full sampled sampled slow_allowance slow_allowance
  set slow [point_arrival $point slow]
  set fast [point_arrival $point fast]
  set error [expr {max(abs($slow - $target(slow)), abs($fast - $target(fast)))}]
  if {$slow - $target(slow) > $slow_allowance} {
    set error [expr {$error + 1000.0}]
  }
  return $error
}
set slow_allowance 16.0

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
# The point that arrives latest at SS can only be matched, so its arrivals
# at SS and FF are the targets. Its path has the most trunk wire, whose
# delay stays at FF while buffers speed up, so a point balanced at SS alone
# arrives earlier than it at FF. Each other point therefore gets BUFx4
# buffers in front of its tap or its slice pin, one at a time, while that
# lowers the larger of its two errors, which leaves it somewhat later than
# the target at SS and somewhat earlier at FF. The last two of its chain
# buffers are then swapped one by one to the size and Vt that gives the
# smallest error. A
# point that needs no whole buffer gets one trim buffer, kept only where it
# lowers the error. Delaying one point lightens the trunk wire that it
# hangs on, so every point is measured and balanced a second time, to the
# same point's new arrivals.
set chain_cell BUFx4_ASAP7_75t_L
set trim_cells {BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}
set chain_limit 24
set close_enough 2.0
set chain_buffers 0
set latest ""
foreach pass {1 2} {
  foreach point $points {
    set name [lindex $point 1]
    measure_point $point
    set start($pass,$name) [list $full($name,slow) $full($name,fast)]
    if {$pass == 1} {
      utl::info FLW 782 [format "clock tree: %s %s before balancing at %.1f ps SS, %.1f ps FF" \
        {*}[lrange $point 0 1] {*}$start($pass,$name)]
    }
    if {$pass == 1 && ($latest eq "" || [lindex $start($pass,$name) 0] > [lindex $start($pass,$latest) 0])} {
      set latest $name
    }
  }
  lassign $start($pass,$latest) target(slow) target(fast)
  utl::info FLW 783 [format "clock tree: pass %d balances every point to %s at %.1f ps SS and %.1f ps FF, slice insertion %.1f and %.1f ps" \
    $pass $latest $target(slow) $target(fast) $slice_insertion(slow) $slice_insertion(fast)]
  foreach point $points {
    lassign $point kind name pins load_pin location
    if {$name eq $latest} {
      continue
    }
    set location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
    set load_iterm [sta::sta_to_db_pin [get_pins $load_pin]]
    set error [point_error $point]
    set chain {}
    while {[llength $chain] < $chain_limit && $error > $close_enough} {
      insert_buffer -buffer_cell $chain_cell -net [[$load_iterm getNet] getName] -load_pins [list $load_pin] \
        -location $location -buffer_name clock_delay -net_name clock_delay_chain
      set buffer [[[[$load_iterm getNet] getFirstOutput] getInst] getName]
      estimate_parasitics -placement
      set new_error [point_error $point]
      if {$new_error >= $error} {
        remove_buffers $buffer
        estimate_parasitics -placement
        break
      }
      lappend chain $buffer
      set error $new_error
    }
    set trial ""
    if {$chain eq {} && $error > $close_enough} {
      insert_buffer -buffer_cell $chain_cell -net [[$load_iterm getNet] getName] -load_pins [list $load_pin] \
        -location $location -buffer_name clock_trim -net_name clock_delay_chain
      set trial [[[[$load_iterm getNet] getFirstOutput] getInst] getName]
      set chain [list $trial]
      set error_before $error
      estimate_parasitics -placement
      set error [point_error $point]
    }
    foreach buffer [lrange $chain end-1 end] {
      if {$error <= $close_enough} {
        break
      }
      set best_cell [[[$block findInst $buffer] getMaster] getName]
      set best_error $error
      foreach cell $trim_cells {
        replace_cell $buffer $cell
        estimate_parasitics -placement
        set cell_error [point_error $point]
        if {$cell_error < $best_error} {
          set best_cell $cell
          set best_error $cell_error
        }
      }
      replace_cell $buffer $best_cell
      estimate_parasitics -placement
      set error [point_error $point]
    }
    if {$trial ne "" && $error >= $error_before} {
      remove_buffers $trial
      estimate_parasitics -placement
      set error [point_error $point]
      set chain {}
    }
    incr chain_buffers [llength $chain]
    utl::info FLW 774 [format "clock tree: pass %d, %s %s from %.1f / %.1f to %.1f / %.1f ps at SS / FF with %d buffers" \
      $pass $kind $name {*}$start($pass,$name) [point_arrival $point slow] [point_arrival $point fast] [llength $chain]]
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
