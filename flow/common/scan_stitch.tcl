set block [ord::get_db_block]

# the clock port behind a flop, through clock gates, buffers and inverters
proc scan_clock_root {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_net_of {block iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[string map {/ _} [[$iterm getInst] getName]]_qn"]
    $iterm connect $net
  }
  return $net
}

# port buffering ran before the chains had loads, so every scan port gets
# its own buffer (SCAN_PORT_BUFFER) here, placed at the pin for the
# detailed placer to legalize.
proc scan_port_buffer {block term inside} {
  set master [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)]
  set buffer [odb::dbInst_create $block $master "scan_port_[string map {[ _ ] _} [$term getName]]"]
  set outer [$term getNet]
  if {$outer eq "NULL"} {
    set name [$term getName]
    if {[$block findNet $name] ne "NULL"} {
      set name "${name}_port"
    }
    set outer [odb::dbNet_create $block $name]
    $term connect $outer
  }
  if {[$term getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $outer
    [$buffer findITerm Y] connect $inside
  } else {
    [$buffer findITerm A] connect $inside
    [$buffer findITerm Y] connect $outer
  }
  set core [$block getCoreArea]
  set pin [$term getBBox]
  set x [expr {max([$core xMin], min([$core xMax] - [[$buffer getMaster] getWidth], [$pin xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - [[$buffer getMaster] getHeight], [$pin yMin]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# SCAN_CHAINS lists each chain as {scan_in scan_out clock}, and the flops
# named in SCAN_CHAIN_END_AVOID (glob patterns), such as the first stage
# of a synchronizer, never end a chain
set skip_patterns [env_var_or_empty SCAN_SKIP_INSTANCES]
set end_avoid [env_var_or_empty SCAN_CHAIN_END_AVOID]
if {![env_var_exists_and_non_empty SCAN_CHAINS] || ![env_var_exists_and_non_empty SCAN_PORT_BUFFER]} {
  utl::error FLW 911 "scan stitch: SCAN_CHAINS or SCAN_PORT_BUFFER is not set"
}

# scan flops by clock
set by_clock {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set leave 0
  foreach pattern $skip_patterns {
    if {[string match $pattern [$inst getName]]} {
      set leave 1
    }
  }
  if {$leave} {
    continue
  }
  set clock [scan_clock_root [[$inst findITerm CLK] getNet]]
  if {$clock eq ""} {
    utl::error FLW 912 "scan stitch: no clock port found for [$inst getName]"
  }
  dict lappend by_clock $clock $inst
}

set chains_by_clock {}
foreach chain $::env(SCAN_CHAINS) {
  lassign $chain scan_in scan_out clock
  dict lappend chains_by_clock $clock [list $scan_in $scan_out]
}
dict for {clock flops} $by_clock {
  if {![dict exists $chains_by_clock $clock]} {
    utl::error FLW 913 "scan stitch: [llength $flops] scan flops on $clock, which has no chain"
  }
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
dict for {clock chains} $chains_by_clock {
  if {![dict exists $by_clock $clock]} {
    utl::error FLW 914 "scan stitch: no scan flops on $clock"
  }

  # split across the pin edge
  # chains on the same clock share its flops in equal parts, and each part
  # is walked in an even number of strips that run away from the edge with
  # the chain's pins, so that it ends near the edge where it starts. pins
  # on the west or east edge take horizontal strips, pins on the south or
  # north edge vertical ones.
  set die [$block getDieArea]
  set first_pin [[$block findBTerm [lindex $chains 0 0]] getBBox]
  set to_side [expr {min([$first_pin xMin] - [$die xMin], [$die xMax] - [$first_pin xMax])}]
  set to_end [expr {min([$first_pin yMin] - [$die yMin], [$die yMax] - [$first_pin yMax])}]
  set side_pins [expr {$to_side < $to_end}]
  set placed {}
  foreach inst [dict get $by_clock $clock] {
    lassign [scan_center $inst] x y
    if {$side_pins} {
      lappend placed [list $y $x $inst]
    } else {
      lappend placed [list $x $y $inst]
    }
  }
  set placed [lsort -integer -index 0 $placed]
  set count [llength $chains]
  set total [llength $placed]

  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $chains $index] scan_in scan_out
    set first [expr {$index * $total / $count}]
    set last [expr {($index + 1) * $total / $count - 1}]
    set part [lrange $placed $first $last]

    # strips from the side nearest scan_in
    set in_term [$block findBTerm $scan_in]
    set out_term [$block findBTerm $scan_out]
    if {$in_term eq "NULL" || $out_term eq "NULL"} {
      utl::error FLW 915 "scan stitch: port $scan_in or $scan_out is missing"
    }
    set left [lindex $part 0 0]
    set right [lindex $part end 0]
    set strips [expr {2 * max(1, round(($right - $left) / 20000.0))}]
    set width [expr {max(1, ($right - $left + 1) / double($strips))}]
    set pin_box [$in_term getBBox]
    set pin_across [expr {$side_pins ? [$pin_box yMin] : [$pin_box xMin]}]
    set from_left [expr {abs($pin_across - $left) <= abs($pin_across - $right)}]
    set keyed {}
    foreach item $part {
      lassign $item x y inst
      set strip [expr {min($strips - 1, int(($x - $left) / $width))}]
      if {!$from_left} {
        set strip [expr {$strips - 1 - $strip}]
      }
      set height [expr {$strip % 2 ? -$y : $y}]
      lappend keyed [list $strip $height $inst]
    }
    set order {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend order [lindex $item 2]
    }

    # chain end
    set tail [llength $order]
    while {$tail > 0} {
      incr tail -1
      set avoid 0
      foreach pattern $end_avoid {
        if {[string match $pattern [[lindex $order $tail] getName]]} {
          set avoid 1
        }
      }
      if {!$avoid} {
        break
      }
    }
    if {$tail < 0} {
      utl::error FLW 916 "scan stitch: every flop of $scan_out is to be avoided at the end"
    }
    set order [list {*}[lreplace $order $tail $tail] [lindex $order $tail]]

    # stitch
    set previous [odb::dbNet_create $block "[string map {[ _ ] _} $scan_in]_buffered"]
    scan_port_buffer $block $in_term $previous
    foreach inst $order {
      set shift_in [$inst findITerm SI]
      if {[$shift_in getNet] ne "NULL"} {
        $shift_in disconnect
      }
      $shift_in connect $previous
      set previous [scan_net_of $block [$inst findITerm QN]]
      puts $report "$scan_out [$inst getName]"
    }

    # the port loses the tie that the RTL gave it
    set old [$out_term getNet]
    if {$old ne "NULL"} {
      $out_term disconnect
      set others {}
      set drivers {}
      foreach iterm [$old getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend drivers [$iterm getInst]
        } else {
          lappend others $iterm
        }
      }
      foreach driver $drivers {
        if {![string match TIE* [[$driver getMaster] getName]]} {
          utl::error FLW 917 "scan stitch: $scan_out was driven by [$driver getName], not a tie cell"
        }
      }
      if {[llength $others] == 0 && [llength [$old getBTerms]] == 0} {
        foreach driver $drivers {
          odb::dbInst_destroy $driver
        }
        odb::dbNet_destroy $old
      }
    }
    scan_port_buffer $block $out_term $previous
    utl::info FLW 918 "scan stitch: $scan_in to $scan_out through [llength $order] flops on $clock"
  }
}
close $report
