set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# tree nodes
# every buffer of the tree has one input and one output, so a node is
# found by its pins and a leaf is a node that drives a register
proc signal_iterms {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm getIoType] eq $direction} {
      lappend found $iterm
    }
  }
  return $found
}

set root [[$block findBTerm core_clk] getNet]
set nets [list $root]
set leaves {}
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set drives_register 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set outputs [signal_iterms $inst OUTPUT]
    if {[llength [signal_iterms $inst INPUT]] == 1 && [llength $outputs] == 1} {
      # the dummy loads that balance the tree drive nothing
      set next [[lindex $outputs 0] getNet]
      if {$next ne "NULL"} {
        lappend nets $next
      }
    } else {
      set drives_register 1
    }
  }
  if {$drives_register && $net ne $root} {
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        lappend leaves [$iterm getInst]
      }
    }
  }
}
if {[llength $leaves] == 0} {
  utl::error FLW 953 "clock tree: no leaf buffer under core_clk"
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return ""
}

# SRAM clock branches
# each gate moves to its SRAM clock pins, 2 um out from the pin edge, and
# drives them through a buffer beside it, because an SRAM clock pin loads
# 25 fF and the gate (ICGx1) meets the clock slew limit only at a few fF.
# the read gate of a state SRAM pair sits between its two pins, 30 um
# apart.
set branches {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  if {[[$inst findITerm CLK] getNet] ne "NULL"} {
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  set sram_pins {}
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm [$gated_net getITerms] {
    set sram [$iterm getInst]
    if {![[$sram getMaster] isBlock]} {
      continue
    }
    set sram_box [$sram getBBox]
    set pin_box [$iterm getBBox]
    if {[$pin_box xMin] - [$sram_box xMin] < [$sram_box xMax] - [$pin_box xMax]} {
      set x [expr {[$sram_box xMin] - 2 * $dbu}]
    } else {
      set x [expr {[$sram_box xMax] + 2 * $dbu}]
    }
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    lappend sram_pins [list $iterm "[$sram getName]/[[$iterm getMTerm] getName]" $x $y]
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set pins [llength $sram_pins]
  if {$pins == 0} {
    utl::error FLW 957 "clock tree: [$inst getName] drives no SRAM"
  }
  set x [expr {int($sum_x / $pins)}]
  set y [expr {int($sum_y / $pins)}]
  $inst setLocation $x $y
  lappend branches [list $inst $gated_net $sram_pins $x $y]
}
if {[llength $branches] == 0} {
  utl::error FLW 955 "clock tree: no SRAM clock gate left to tap"
}

# tap the gates
# the gates under one tree net two levels above their leaves share a
# BUFx16f of their own, hung on the net that feeds that level, so that it
# stands in for a tree buffer. the gate and its SRAM clock buffer add
# about two buffer delays, so the SRAM clocks arrive near the registers'
# own. the shared buffer also keeps the gates' wires, up to 60 um long,
# off the trunk.
set groups {}
set feeds {}
foreach branch $branches {
  lassign $branch inst gated_net sram_pins x y
  set nearest ""
  set best 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  set parent [driver [[lindex [signal_iterms $nearest INPUT] 0] getNet]]
  if {$parent eq ""} {
    utl::error FLW 958 "clock tree: [$nearest getName] hangs on the root net"
  }
  set branch_net [[lindex [signal_iterms $parent INPUT] 0] getNet]
  set upper [driver $branch_net]
  set feed [expr {$upper eq "" ? $branch_net : [[lindex [signal_iterms $upper INPUT] 0] getNet]}]
  [$inst findITerm CLK] connect $feed
  dict lappend groups [$branch_net getName] $inst
  dict set feeds [$branch_net getName] [$feed getName]
}
estimate_parasitics -placement

dict for {tap gates} $groups {
  set sum_x 0
  set sum_y 0
  set pins {}
  foreach gate $gates {
    lassign [$gate getLocation] x y
    incr sum_x $x
    incr sum_y $y
    lappend pins "[$gate getName]/CLK"
  }
  # halfway between the feeding buffer and the gates, to share the wire
  # between the two stages
  set count [llength $gates]
  lassign [[driver [$block findNet [dict get $feeds $tap]]] getLocation] feed_x feed_y
  set tap_x [expr {($feed_x + double($sum_x) / $count) / 2.0 / $dbu}]
  set tap_y [expr {($feed_y + double($sum_y) / $count) / 2.0 / $dbu}]
  insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -net [dict get $feeds $tap] -load_pins $pins \
    -location [list $tap_x $tap_y] -buffer_name sram_clock_tap -net_name sram_clock_tap
  utl::info FLW 954 "clock tree: $count SRAM clock gates under $tap tapped from [dict get $feeds $tap]"
}

# the tapped nets now drive the far ends of the die as well, so their
# tree buffers go up to BUFx24
set strong [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
foreach feed [lsort -unique [dict values $feeds]] {
  set upper [driver [$block findNet $feed]]
  if {$upper ne "" && [$upper getMaster] ne $strong} {
    $upper swapMaster $strong
  }
}

# A gate with one SRAM clock pin drives it through one BUFx12 beside the
# pin. The read gate of a state SRAM pair drives both pins through one
# BUFx16f halfway between them, because a buffer at each pin behind a
# shared one made the read clocks a buffer later than the registers and
# the latest clock pins of the chip. An ICGx1 drives the larger buffer
# slowly, so the read gates become ICGx2, which brings their clocks about
# 20 ps earlier, within the registers' range.
set pin_buffers 0
set read_gate [[ord::get_db] findMaster ICGx2_ASAP7_75t_L]
foreach branch $branches {
  lassign $branch inst gated_net sram_pins x y
  set cell [expr {[llength $sram_pins] == 1 ? "BUFx12_ASAP7_75t_L" : "BUFx16f_ASAP7_75t_L"}]
  if {[llength $sram_pins] > 1} {
    $inst swapMaster $read_gate
  }
  insert_buffer -buffer_cell $cell -net [$gated_net getName] \
    -load_pins [lmap pin $sram_pins {lindex $pin 1}] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name sram_clock_buffer -net_name sram_clock
  incr pin_buffers
}
utl::info FLW 956 "clock tree: [llength $branches] SRAM clock gates tapped, $pin_buffers SRAM clock buffers"

# SLVT clock buffers
# The slice's insertion at SS is the largest part of the chip's, since the
# top balances every point to slice 3, the farthest. Every buffer of the
# tree and the SRAM clock taps therefore move to SLVT, which takes about a
# sixth off each buffer's delay. They are about 1% of the slice's cells.
# The buffers at the SRAM clock pins stay LVT, because in SLVT the one
# beside a table SRAM raised the slice's drop on VDD from 0.495 to 0.523%
# of the 0.5% that the slice may take.
set swapped 0
set queue [list [[$block findBTerm core_clk] getNet]]
set seen {}
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF\w+|ICG\w+)_ASAP7_75t_(L|R|SL)$} $master -> base flavour]} {
      continue
    }
    foreach output [signal_iterms $inst OUTPUT] {
      if {[$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
    if {[string match ICG* $base] || $flavour eq "SL" || [string match *sram_clock_buffer* $name]} {
      continue
    }
    set fast [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
    if {$fast eq "NULL"} {
      utl::error FLW 959 "clock tree: no SLVT master for $master"
    }
    $inst swapMaster $fast
    incr swapped
  }
}
if {$swapped == 0} {
  utl::error FLW 960 "clock tree: no clock buffer to move to SLVT"
}
utl::info FLW 961 "clock tree: $swapped clock buffers moved to SLVT"

# port budgets from the built tree
# the flow erases SDC_FILE before this stage, so the constraints come in
# under a name of their own. they are read again now that the latency
# is known, because the port delays count from the mean clock arrival.
set ::clock_tree_built 1
source $::env(CLOCK_TREE_SDC)
estimate_parasitics -placement

# repair at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
