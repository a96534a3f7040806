# Run as: openroad -no_init -exit scripts/check_floorplan.tcl, with
# FLOORPLAN_LEVEL (slice or top), FLOORPLAN_DB (the placed database) and
# FLOORPLAN_CONFIG (the level's config.mk) set in the environment.

set failures 0
set checked 0

proc fail { message } {
  global failures checked
  puts "FAIL $message"
  incr failures
  incr checked
}

proc pass { message } {
  global checked
  puts "ok   $message"
  incr checked
}

proc note { message } {
  puts "note $message"
}

proc check { condition message } {
  if { [uplevel 1 [list expr $condition]] } {
    pass $message
  } else {
    fail $message
  }
}

proc um { value } {
  return [format %.3f [ord::dbu_to_microns $value]]
}

proc examples { items } {
  set text [join [lrange $items 0 4] ", "]
  if { [llength $items] > 5 } {
    append text ", ..."
  }
  return $text
}

# inputs
foreach name {FLOORPLAN_LEVEL FLOORPLAN_DB FLOORPLAN_CONFIG FLOW_HOME} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "FAIL $name is not set"
    exit 1
  }
}
set level $::env(FLOORPLAN_LEVEL)
if { $level ni {slice top} } {
  puts "FAIL FLOORPLAN_LEVEL is $level, not slice or top"
  exit 1
}
foreach name {FLOORPLAN_DB FLOORPLAN_CONFIG} {
  if { ![file readable $::env($name)] } {
    puts "FAIL $name $::env($name) cannot be read"
    exit 1
  }
}

# planned values
# Slice utilization is 54 percent at the floorplan, and placement, taps and
# repair may add up to 10 points. The top's own cells (about 14,000, some
# 1,500 um2) are counted over the rows left between the slices, and stay
# under 40 percent so that the channels keep room for repeaters, hold
# buffers and clamps.
set utilization_range [dict create slice {50.0 64.0} top {2.0 40.0}]
set signal_top [dict create slice M6 top M7]
set supply_top [dict create slice M6 top M9]
set supply_nets [dict create slice {VDD VSS} top {VDD VDD_SW VSS}]
set slice_names {u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7}
set slice_orient [dict create \
  u_slice0 MX u_slice1 MX u_slice5 MX \
  u_slice2 R0 u_slice3 R0 u_slice4 R0 u_slice6 R0 u_slice7 R0]
set slice_place [dict create \
  u_slice0 {0 0} u_slice1 {1 0} u_slice2 {0 1} u_slice4 {1 1} u_slice5 {2 1} \
  u_slice3 {0 2} u_slice6 {1 2} u_slice7 {2 2}]
set channel_max 12.0
set notch_strip_min 7.5
set link_reach 30.0
set clock_reach 2.0
set west_ports {ahb_* fabric_clk fabric_rst_n move_* test_* scan_* core_rst_n}
set chain_clock [dict create slice {0 core_clk 1 core_clk} top {16 core_clk 17 core_clk 18 fabric_clk}]

# flow settings
set names {MAX_ROUTING_LAYER MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y}
set command [list make -s -C $::env(FLOW_HOME) DESIGN_CONFIG=[file normalize $::env(FLOORPLAN_CONFIG)]]
foreach name $names {
  lappend command print-$name
}
if { [catch { exec -ignorestderr {*}$command } output] } {
  puts "FAIL flow settings of $::env(FLOORPLAN_CONFIG) cannot be read: $output"
  exit 1
}
set settings [dict create]
foreach line [split $output "\n"] {
  if { [regexp {^([A-Z_]+): (.*)$} $line -> name value] } {
    dict set settings $name [string trim $value]
  }
}
foreach name $names {
  if { ![dict exists $settings $name] || [dict get $settings $name] eq "" } {
    puts "FAIL flow setting $name is empty in $::env(FLOORPLAN_CONFIG)"
    exit 1
  }
}

if { [catch { read_db $::env(FLOORPLAN_DB) } message] } {
  puts "FAIL $::env(FLOORPLAN_DB) cannot be read: $message"
  exit 1
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "floorplan check of $level: [$block getName] in $::env(FLOORPLAN_DB)"

# instances
set macros {}
set cells {}
set scan_flops {}
set spare_flops {}
set cell_area 0.0
set macro_area 0.0
set unplaced {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / 1e6 }]
  if { ![$inst isPlaced] } {
    lappend unplaced [$inst getName]
  }
  if { [$master isBlock] } {
    lappend macros $inst
    set macro_area [expr { $macro_area + $area }]
  } else {
    lappend cells $inst
    set cell_area [expr { $cell_area + $area }]
    if { [string match SDF* [$master getName]] && [string match spare_* [$inst getName]] } {
      lappend spare_flops $inst
    } elseif { [string match SDF* [$master getName]] } {
      lappend scan_flops $inst
    }
  }
}
check { $unplaced eq {} } "every instance is placed[expr { $unplaced eq {} ? {} : ", not [examples $unplaced]" }]"

# utilization
lassign [dict get $utilization_range $level] low high
if { $level eq "slice" } {
  set area [expr { double([$core dx]) * [$core dy] / 1e6 }]
  set utilization [expr { 100.0 * ($cell_area + $macro_area) / $area }]
  set basis "cells and macros over the core"
} else {
  set area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set area [expr { $area + double([$box dx]) * [$box dy] / 1e6 }]
  }
  set utilization [expr { $area > 0 ? 100.0 * $cell_area / $area : 0.0 }]
  set basis "top cells over the rows between the slices"
}
check { $utilization >= $low && $utilization <= $high } \
  [format "utilization %.1f%% (%s), planned %.0f to %.0f%%" $utilization $basis $low $high]

# macro halos
# No row and no cell lies within the flow's row halo around a macro.
set halo_x [ord::microns_to_dbu [dict get $settings MACRO_ROWS_HALO_X]]
set halo_y [ord::microns_to_dbu [dict get $settings MACRO_ROWS_HALO_Y]]
check { $halo_x > 0 && $halo_y > 0 } \
  "macro halo [dict get $settings MACRO_ROWS_HALO_X] by [dict get $settings MACRO_ROWS_HALO_Y] um"
check { $macros ne {} } "[llength $macros] macros in the database"
foreach inst $macros {
  set box [$inst getBBox]
  set x1 [expr { [$box xMin] - $halo_x }]
  set y1 [expr { [$box yMin] - $halo_y }]
  set x2 [expr { [$box xMax] + $halo_x }]
  set y2 [expr { [$box yMax] + $halo_y }]
  set inside {}
  foreach row [$block getRows] {
    set other [$row getBBox]
    if { [$other xMin] < $x2 && [$other xMax] > $x1 && [$other yMin] < $y2 && [$other yMax] > $y1 } {
      lappend inside [$row getName]
    }
  }
  foreach cell $cells {
    if { ![$cell isPlaced] } {
      continue
    }
    set other [$cell getBBox]
    if { [$other xMin] < $x2 && [$other xMax] > $x1 && [$other yMin] < $y2 && [$other yMax] > $y1 } {
      lappend inside [$cell getName]
    }
  }
  check { $inside eq {} } "halo of [$inst getName] clear[expr { $inside eq {} ? {} : " of [examples $inside]" }]"
}

# macro orientation
if { $level eq "slice" } {
  # The SRAMs keep their M4 pins on a vertical edge, so they may be
  # mirrored but never turned.
  foreach inst $macros {
    set orient [$inst getOrient]
    check { $orient in {R0 MX MY R180} } "[$inst getName] orientation $orient"
  }
} else {
  set origins [dict create]
  foreach name $slice_names {
    set inst [$block findInst $name]
    if { $inst eq "NULL" || [[$inst getMaster] getName] ne "dds_slice" } {
      fail "no dds_slice instance $name"
      continue
    }
    set planned [dict get $slice_orient $name]
    check { [$inst getOrient] eq $planned } "$name orientation [$inst getOrient], planned $planned"
    dict set origins $name [list [[$inst getBBox] xMin] [[$inst getBBox] yMin]]
  }
  if { [dict size $origins] == 8 } {
    set columns [lsort -integer -unique [lmap {name origin} $origins { lindex $origin 0 }]]
    set rows [lsort -integer -unique [lmap {name origin} $origins { lindex $origin 1 }]]
    check { [llength $columns] == 3 && [llength $rows] == 3 } \
      "slices in [llength $columns] columns and [llength $rows] rows"
    dict for {name origin} $origins {
      set place [list [lsearch $columns [lindex $origin 0]] [lsearch $rows [lindex $origin 1]]]
      check { $place eq [dict get $slice_place $name] } \
        "$name in column and row $place, planned [dict get $slice_place $name]"
    }
    foreach {left right} {u_slice0 u_slice1 u_slice2 u_slice4 u_slice4 u_slice5 u_slice3 u_slice6 u_slice6 u_slice7} {
      set gap [expr { [[[$block findInst $right] getBBox] xMin] - [[[$block findInst $left] getBBox] xMax] }]
      check { $gap > 0 && $gap <= [ord::microns_to_dbu $channel_max] } \
        "channel between $left and $right [um $gap] um, at most $channel_max"
    }
    foreach {lower upper} {u_slice0 u_slice2 u_slice1 u_slice4 u_slice2 u_slice3 u_slice4 u_slice6 u_slice5 u_slice7} {
      set gap [expr { [[[$block findInst $upper] getBBox] yMin] - [[[$block findInst $lower] getBBox] yMax] }]
      check { $gap > 0 && $gap <= [ord::microns_to_dbu $channel_max] } \
        "channel between $lower and $upper [um $gap] um, at most $channel_max"
    }
  }
}

# notch
if { $level eq "top" } {
  set notch_x {}
  set notch_y {}
  set points [[$block getDieAreaPolygon] getPoints]
  for { set i 0 } { $i < [$points size] } { incr i } {
    set px [[$points get $i] getX]
    set py [[$points get $i] getY]
    if { $px != [$die xMin] && $px != [$die xMax] } {
      set notch_x $px
    }
    if { $py != [$die yMin] && $py != [$die yMax] } {
      set notch_y $py
    }
  }
  if { $notch_x eq {} || $notch_y eq {} } {
    fail "the die has no notch"
  } else {
    pass "notch x [um $notch_x] to [um [$die xMax]], y [um [$die yMin]] to [um $notch_y] um"
    set notch [list $notch_x [$die yMin] [$die xMax] $notch_y]
    proc covers { box area } {
      lassign $area x1 y1 x2 y2
      return [expr { [$box xMin] <= $x1 && [$box yMin] <= $y1 && [$box xMax] >= $x2 && [$box yMax] >= $y2 }]
    }
    set hard 0
    foreach blockage [$block getBlockages] {
      if { ![$blockage isSoft] && [covers [$blockage getBBox] $notch] } {
        set hard 1
      }
    }
    check $hard "hard placement blockage over the notch"
    set open {}
    foreach layer [$tech getLayers] {
      if { [$layer getType] ne "ROUTING" } {
        continue
      }
      set blocked 0
      foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if { [$box getTechLayer] eq $layer && [covers $box $notch] } {
          set blocked 1
        }
      }
      if { !$blocked } {
        lappend open [$layer getName]
      }
    }
    check { $open eq {} } "routing obstruction over the notch on every routing layer[expr { $open eq {} ? {} : ", missing on $open" }]"
    set strip [expr { $notch_x - [[[$block findInst u_slice1] getBBox] xMax] }]
    check { $strip >= [ord::microns_to_dbu $notch_strip_min] && $strip <= [ord::microns_to_dbu $channel_max] } \
      "strip between u_slice1 and the notch [um $strip] um"
    set strip [expr { [[[$block findInst u_slice5] getBBox] yMin] - $notch_y }]
    check { $strip >= [ord::microns_to_dbu $notch_strip_min] && $strip <= [ord::microns_to_dbu $channel_max] } \
      "strip between the notch and u_slice5 [um $strip] um"
  }
}

# pins
proc pin_boxes { bterm } {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes $box
    }
  }
  return $boxes
}

set groups [dict create]
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if { $net ne "NULL" && [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set boxes [pin_boxes $bterm]
  if { $boxes eq {} } {
    lappend misplaced "$name (no pin)"
    continue
  }
  if { $level eq "slice" } {
    set group "south edge on M5"
    set layers {M5}
    set rule { [$box yMin] == [$die yMin] }
  } elseif { $name eq "core_clk" } {
    set group "notch corner"
    set layers {M4 M5 M6 M7}
    set reach [ord::microns_to_dbu $clock_reach]
    set rule { ([$box xMax] == $notch_x && [$box yMin] >= $notch_y - $reach) ||
               ([$box yMin] == $notch_y && [$box xMax] <= $notch_x + $reach) }
  } elseif { [string match link0_* $name] } {
    set group "notch west edge within $link_reach um on M4 and M6"
    set layers {M4 M6}
    set reach [ord::microns_to_dbu $link_reach]
    set rule { [$box xMax] == $notch_x && [$box yMin] >= $notch_y - $reach && [$box yMax] <= $notch_y }
  } elseif { [string match link1_* $name] } {
    set group "notch north edge within $link_reach um on M5 and M7"
    set layers {M5 M7}
    set reach [ord::microns_to_dbu $link_reach]
    set rule { [$box yMin] == $notch_y && [$box xMin] >= $notch_x && [$box xMax] <= $notch_x + $reach }
  } else {
    set group ""
    foreach pattern $west_ports {
      if { [string match $pattern $name] } {
        set group "west edge on M4 and M6"
      }
    }
    if { $group eq "" } {
      lappend misplaced "$name (no planned place)"
      continue
    }
    set layers {M4 M6}
    set rule { [$box xMin] == [$die xMin] }
  }
  set good 1
  foreach box $boxes {
    if { [[$box getTechLayer] getName] ni $layers || ![expr $rule] } {
      set good 0
    }
  }
  if { $good } {
    dict incr groups $group
  } else {
    set box [lindex $boxes 0]
    lappend misplaced "$name ([[$box getTechLayer] getName] at [um [$box xMin]] [um [$box yMin]], planned $group)"
  }
}
dict for {group count} $groups {
  pass "pins on the $group: $count"
}
check { $misplaced eq {} } "pins off their planned edge or layer: [llength $misplaced][expr { $misplaced eq {} ? {} : ", [examples $misplaced]" }]"

# routing layers
set planned [dict get $signal_top $level]
set planned_level [[$tech findLayer $planned] getRoutingLevel]
check { [dict get $settings MAX_ROUTING_LAYER] eq $planned } \
  "flow setting MAX_ROUTING_LAYER [dict get $settings MAX_ROUTING_LAYER], planned $planned"
set stored [$block getMaxRoutingLayer]
check { $stored == $planned_level } "database routing layers up to level $stored, planned $planned"
set high_pins {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net ne "NULL" && [$net getSigType] in {POWER GROUND} } {
    continue
  }
  foreach box [pin_boxes $bterm] {
    if { [[$box getTechLayer] getRoutingLevel] > $planned_level } {
      lappend high_pins [$bterm getName]
    }
  }
}
check { $high_pins eq {} } "no signal pin above $planned[expr { $high_pins eq {} ? {} : ", but [examples $high_pins]" }]"

# supplies
set supply_planned [dict get $supply_top $level]
set supply_level [[$tech findLayer $supply_planned] getRoutingLevel]
set supplies {}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    lappend supplies $net
  }
}
set names [lsort [lmap net $supplies { $net getName }]]
check { $names eq [dict get $supply_nets $level] } "supply nets $names, planned [dict get $supply_nets $level]"
foreach net $supplies {
  set top 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] } {
        set top [expr { max($top, [[$box getTechLayer] getRoutingLevel]) }]
      }
    }
  }
  check { $top == $supply_level } "[$net getName] straps reach level $top, planned $supply_planned"
  if { $level eq "slice" } {
    set layers {}
    foreach bterm [$net getBTerms] {
      foreach box [pin_boxes $bterm] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    set layers [lsort -unique $layers]
    check { $layers eq {M6} } "[$net getName] pins on [expr { $layers eq {} ? {no layer} : $layers }], planned M6"
  }
}

# slice abstract
# The slice's obstructions cover M1 to M6 over its core, which leaves at
# most its 0.54 um core margin open, so the top routes over a slice only
# on M7.
if { $level eq "top" } {
  set master [[ord::get_db] findMaster dds_slice]
  if { $master eq "NULL" } {
    fail "no dds_slice master"
  } else {
    set margin [ord::microns_to_dbu 0.6]
    set open {}
    for { set routing_level 1 } { $routing_level <= 6 } { incr routing_level } {
      set layer [$tech findRoutingLayer $routing_level]
      set full 0
      foreach obstruction [$master getObstructions] {
        if { [$obstruction getTechLayer] eq $layer && [$obstruction xMin] <= $margin && [$obstruction yMin] <= $margin &&
             [$obstruction xMax] >= [$master getWidth] - $margin && [$obstruction yMax] >= [$master getHeight] - $margin } {
          set full 1
        }
      }
      if { !$full } {
        lappend open [$layer getName]
      }
    }
    check { $open eq {} } "dds_slice abstract blocks M1 to M6 over its core[expr { $open eq {} ? {} : ", open on $open" }]"
    set above {}
    foreach obstruction [$master getObstructions] {
      if { [[$obstruction getTechLayer] getType] eq "ROUTING" && [[$obstruction getTechLayer] getRoutingLevel] > 6 } {
        lappend above [[$obstruction getTechLayer] getName]
      }
    }
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach geometry [$mpin getGeometry] {
          if { [[$geometry getTechLayer] getRoutingLevel] > 6 } {
            lappend above [$mterm getName]
          }
        }
      }
    }
    check { $above eq {} } "dds_slice abstract has nothing above M6[expr { $above eq {} ? {} : ", but [examples $above]" }]"
  }
}

# scan
# Chains are traced from each scan_in port through buffers and scan flops
# (SI in, Q or QN out) to the scan_out port of the same index.
proc is_buffer { inst } {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

proc is_logic { inst } {
  set master [$inst getMaster]
  return [expr { ![$master isBlock] && ![regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]] }]
}

proc outputs { inst } {
  set nets {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# All input pins and output ports reached from a net through cells that
# pass_cell accepts, at most depth cells deep.
proc reach { net pass_cell depth } {
  set found {}
  set nets [list $net]
  set seen [dict create]
  for { set step 0 } { $step <= $depth && $nets ne {} } { incr step } {
    set next {}
    foreach net $nets {
      if { [dict exists $seen $net] } {
        continue
      }
      dict set seen $net 1
      foreach bterm [$net getBTerms] {
        if { [$bterm getIoType] eq "OUTPUT" } {
          lappend found $bterm
        }
      }
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        lappend found $iterm
        if { [$pass_cell [$iterm getInst]] } {
          lappend next {*}[outputs [$iterm getInst]]
        }
      }
    }
    set nets $next
  }
  return $found
}

proc clock_root { inst } {
  set net [[$inst findITerm CLK] getNet]
  for { set depth 0 } { $depth < 32 && $net ne "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "NULL" } {
      return ""
    }
    if { [string match ICG* [[$driver getMaster] getName]] } {
      set net [[$driver findITerm CLK] getNet]
    } elseif { [is_buffer $driver] } {
      foreach iterm [$driver getITerms] {
        if { [$iterm isInputSignal] } {
          set net [$iterm getNet]
        }
      }
    } else {
      return ""
    }
  }
  return ""
}

proc port_net { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm eq "NULL" } {
    return "NULL"
  }
  return [$bterm getNet]
}

proc trace_chain { block index } {
  set net [port_net $block "scan_in\[$index\]"]
  set out "scan_out\[$index\]"
  set flops {}
  for { set step 0 } { $step < 100000 } { incr step } {
    set next {}
    set ended 0
    foreach sink [reach $net is_buffer 32] {
      if { [string match *dbBTerm* $sink] } {
        if { [$sink getName] eq $out } {
          set ended 1
        }
        continue
      }
      set inst [$sink getInst]
      if { [[$sink getMTerm] getName] eq "SI" && [string match SDF* [[$inst getMaster] getName]] } {
        lappend next $inst
      }
    }
    if { $ended && $next eq {} } {
      return [list ok $flops]
    }
    if { [llength $next] != 1 } {
      return [list broken $flops "[llength $next] scan inputs after [llength $flops] flops"]
    }
    set inst [lindex $next 0]
    if { $inst in $flops } {
      return [list broken $flops "loop at [$inst getName]"]
    }
    lappend flops $inst
    set nets [outputs $inst]
    if { [llength $nets] != 1 } {
      return [list broken $flops "[$inst getName] has [llength $nets] output nets"]
    }
    set net [lindex $nets 0]
  }
  return [list broken $flops "too long"]
}

set chain_count [expr { $level eq "slice" ? 2 : 19 }]
set missing {}
for { set i 0 } { $i < $chain_count } { incr i } {
  foreach name [list "scan_in\[$i\]" "scan_out\[$i\]"] {
    if { [$block findBTerm $name] eq "NULL" } {
      lappend missing $name
    }
  }
}
foreach name {scan_en scan_mode} {
  if { [$block findBTerm $name] eq "NULL" } {
    lappend missing $name
  }
}
check { $missing eq {} } "scan ports for $chain_count chains[expr { $missing eq {} ? {} : ", missing [examples $missing]" }]"

if { $level eq "top" } {
  # Slice chains 2s and 2s+1 pass through the top to slice s, the outputs
  # of slices 4 to 7 through their clamps.
  for { set s 0 } { $s < 8 } { incr s } {
    set inst [$block findInst u_slice$s]
    if { $inst eq "NULL" } {
      continue
    }
    foreach k {0 1} {
      set chain [expr { 2 * $s + $k }]
      set net [port_net $block "scan_in\[$chain\]"]
      set target [$inst findITerm "scan_in\[$k\]"]
      set found [expr { $net ne "NULL" && $target ne "NULL" && $target in [reach $net is_buffer 32] }]
      check $found "scan_in\[$chain\] reaches u_slice$s/scan_in\[$k\]"
      set source [$inst findITerm "scan_out\[$k\]"]
      set found 0
      if { $source ne "NULL" && [$source getNet] ne "NULL" } {
        foreach sink [reach [$source getNet] is_logic 32] {
          if { [string match *dbBTerm* $sink] && [$sink getName] eq "scan_out\[$chain\]" } {
            set found 1
          }
        }
      }
      check $found "u_slice$s/scan_out\[$k\] reaches scan_out\[$chain\]"
    }
  }
}

if { $level eq "top" && $scan_flops eq {} } {
  note "chains 16 to 18 are not stitched (no scan flops in the top): only their ports are checked"
} elseif { $scan_flops eq {} } {
  fail "no scan flops: chains 0 and 1 are not stitched"
} else {
  set in_chains 0
  dict for {index clock} [dict get $chain_clock $level] {
    lassign [trace_chain $block $index] state flops reason
    set count [llength $flops]
    incr in_chains $count
    if { $state ne "ok" } {
      fail "chain $index broken: $reason"
      continue
    }
    set clocks [lsort -unique [lmap inst $flops { clock_root $inst }]]
    check { $count > 0 && $clocks eq [list $clock] } \
      "chain $index: $count flops from scan_in\[$index\] to scan_out\[$index\], clocked by [expr { $clocks eq {} ? {nothing} : $clocks }], planned $clock"
  }
  check { $in_chains == [llength $scan_flops] } "$in_chains of [llength $scan_flops] scan flops are in the planned chains"
  set off {}
  set enable [port_net $block scan_en]
  set enabled {}
  if { $enable ne "NULL" } {
    foreach sink [reach $enable is_buffer 32] {
      if { ![string match *dbBTerm* $sink] && [[$sink getMTerm] getName] eq "SE" } {
        dict set enabled [$sink getInst] 1
      }
    }
  }
  foreach inst $scan_flops {
    if { ![dict exists $enabled $inst] } {
      lappend off [$inst getName]
    }
  }
  check { $off eq {} } "scan enable reaches every scan flop[expr { $off eq {} ? {} : ", not [examples $off]" }]"
}

# spare scan flops stand outside the chains until a metal fix uses them,
# with every input tied, which the spare check holds
set stitched {}
foreach inst $spare_flops {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [$iterm isInputSignal] && $net ne "NULL" && ![string match spare_*_low_* [$net getName]] } {
      lappend stitched [$inst getName]
      break
    }
  }
}
check { $stitched eq {} } "[llength $spare_flops] spare scan flops outside the chains[expr { $stitched eq {} ? {} : ", but [examples $stitched] on logic nets" }]"

puts "floorplan check of $level: $checked items, $failures failures"
exit [expr { $failures > 0 ? 1 : 0 }]
