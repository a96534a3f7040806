set block [ord::get_db_block]

# supplies
# Slices 4 to 7 take VDD_SW on their VDD pins. Every top cell, the
# channels inside the switched rectangle included, stays on VDD.
clear_global_connect
add_global_connection -net VDD_SW -inst_pattern {^u_slice[4-7]$} -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern {^(?!u_slice[4-7]$).*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect -force

# switched slices
set switched {}
foreach inst [$block getInsts] {
  set iterm [$inst findITerm VDD]
  if { $iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq "VDD_SW" } {
    set box [$inst getBBox]
    lappend switched [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if { [llength $switched] != 4 } {
  utl::error FLW 752 "expected four instances on VDD_SW, found [llength $switched]"
}
lassign [lindex $switched 0] x1 y1 x2 y2
foreach box $switched {
  lassign $box bx1 by1 bx2 by2
  set x1 [expr { min($x1, $bx1) }]
  set y1 [expr { min($y1, $by1) }]
  set x2 [expr { max($x2, $bx2) }]
  set y2 [expr { max($y2, $by2) }]
}
utl::info FLW 750 "VDD_SW over [lmap v [list $x1 $y1 $x2 $y2] { ord::dbu_to_microns $v }]"

# switched areas
# A VDD strap becomes VDD_SW where it runs over a switched slice, on M8
# and M9 from half a mesh pitch inside the slice's edge. Over the channels
# inside the rectangle of the switched slices the straps stay on VDD and
# feed the top rows there. Every other strap on M8 and M9 crosses those
# channels on VDD_SW, so that the VDD_SW mesh is one piece.
# An area is given as the span that a strap must lie in across its width
# and the span along it that changes net.
set margin [ord::microns_to_dbu 3.0]
set areas [dict create M7 {} M8 {} M9 {}]
set bands [dict create M8 {} M9 {}]
foreach box $switched {
  lassign $box bx1 by1 bx2 by2
  dict lappend areas M7 [list $bx1 $bx2 $by1 $by2]
  dict lappend areas M8 [list $by1 $by2 [expr { $bx1 + $margin }] [expr { $bx2 - $margin }]]
  dict lappend areas M9 [list $bx1 $bx2 [expr { $by1 + $margin }] [expr { $by2 - $margin }]]
  dict lappend bands M8 [list $by1 $by2 [expr { $x1 + $margin }] [expr { $x2 - $margin }]]
  dict lappend bands M9 [list $bx1 $bx2 [expr { $y1 + $margin }] [expr { $y2 - $margin }]]
}
foreach name {M8 M9} {
  dict set bands $name [lsort -unique [dict get $bands $name]]
}

# VDD across the rectangle
# No VDD bump lies over the rectangle, so every other strap that runs
# between two rows (on M8) or columns (on M9) of bump pads stays on VDD
# right across it. These straps bring VDD to the channels and take
# nothing from the VDD_SW pads.
source [file join [file dirname [info script]] bumps.tcl]
set sites [bump_sites]
set pad_lines [dict create \
  M8 [lsort -unique -integer [lmap site $sites { ord::microns_to_dbu [lindex $site 3] }]] \
  M9 [lsort -unique -integer [lmap site $sites { ord::microns_to_dbu [lindex $site 2] }]]]
set clearance [ord::microns_to_dbu [expr { $::pad_size / 2.0 + 2.0 }]]

set vdd [$block findNet VDD]
set roles [dict create]
foreach name {M8 M9} {
  set centres {}
  foreach swire [$vdd getSWires] {
    foreach sbox [$swire getWires] {
      if { ![$sbox isVia] && [[$sbox getTechLayer] getName] eq $name } {
        if { [[$sbox getTechLayer] getDirection] eq "VERTICAL" } {
          lappend centres [expr { ([$sbox xMin] + [$sbox xMax]) / 2 }]
        } else {
          lappend centres [expr { ([$sbox yMin] + [$sbox yMax]) / 2 }]
        }
      }
    }
  }
  set index 0
  set between 0
  foreach centre [lsort -integer -unique $centres] {
    set clear 1
    foreach line [dict get $pad_lines $name] {
      if { abs($centre - $line) < $clearance } {
        set clear 0
      }
    }
    if { $clear } {
      if { $between % 2 == 0 } {
        dict set roles $name,$centre across
      }
      incr between
    } elseif { $index % 2 == 0 } {
      dict set roles $name,$centre join
    }
    incr index
  }
}
set gaps [dict create M7 [ord::microns_to_dbu 0.2] M8 [ord::microns_to_dbu 1.0] \
  M9 [ord::microns_to_dbu 1.0]]

# The parts of a strap that lie in the areas, as intervals along it. A
# strap that crosses the side of an area lengthwise keeps its net.
proc switched_parts { vertical bounds areas } {
  if { $vertical } {
    lassign $bounds side1 along1 side2 along2
  } else {
    lassign $bounds along1 side1 along2 side2
  }
  set parts {}
  foreach area $areas {
    lassign $area low high start end
    if { $side1 < $low || $side2 > $high } {
      continue
    }
    set start [expr { max($start, $along1) }]
    set end [expr { min($end, $along2) }]
    if { $start < $end } {
      lappend parts [list $start $end]
    }
  }
  set merged {}
  foreach part [lsort -integer -index 0 $parts] {
    lassign $part start end
    if { $merged ne {} && $start <= [lindex $merged end 1] } {
      lset merged end 1 [expr { max($end, [lindex $merged end 1]) }]
    } else {
      lappend merged $part
    }
  }
  return $merged
}

proc piece_box { vertical bounds start end } {
  lassign $bounds bx1 by1 bx2 by2
  if { $vertical } {
    return [list $bx1 $start $bx2 $end]
  }
  return [list $start $by1 $end $by2]
}

# straps
set vdd_sw [$block findNet VDD_SW]
set switched_wire [odb::dbSWire_create $vdd_sw ROUTED]
set pieces {}
set moved 0
foreach swire [$vdd getSWires] {
  foreach sbox [$swire getWires] {
    if { [$sbox isVia] } {
      continue
    }
    set layer [$sbox getTechLayer]
    set name [$layer getName]
    if { ![dict exists $areas $name] } {
      continue
    }
    set vertical [expr { [$layer getDirection] eq "VERTICAL" }]
    set bounds [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
    set centre [expr { $vertical ? ([lindex $bounds 0] + [lindex $bounds 2]) / 2 \
      : ([lindex $bounds 1] + [lindex $bounds 3]) / 2 }]
    set area [dict get $areas $name]
    set role {}
    if { [dict exists $roles $name,$centre] } {
      set role [dict get $roles $name,$centre]
    }
    if { $role eq "across" } {
      set area {}
    } elseif { $role eq "join" } {
      set area [concat $area [dict get $bands $name]]
    }
    set parts [switched_parts $vertical $bounds $area]
    if { $parts eq {} } {
      lappend pieces [list VDD $name $bounds $sbox]
      continue
    }
    set type [$sbox getWireShapeType]
    odb::dbSBox_destroy $sbox
    incr moved
    set gap [dict get $gaps $name]
    set along [expr { $vertical ? [lindex $bounds 1] : [lindex $bounds 0] }]
    set last [expr { $vertical ? [lindex $bounds 3] : [lindex $bounds 2] }]
    foreach part $parts {
      lassign $part start end
      if { $start - $gap > $along } {
        set box [piece_box $vertical $bounds $along [expr { $start - $gap }]]
        lappend pieces [list VDD $name $box [odb::dbSBox_create $swire $layer {*}$box $type]]
      }
      set box [piece_box $vertical $bounds $start $end]
      lappend pieces [list VDD_SW $name $box [odb::dbSBox_create $switched_wire $layer {*}$box $type]]
      set along [expr { $end + $gap }]
    }
    if { $along < $last } {
      set box [piece_box $vertical $bounds $along $last]
      lappend pieces [list VDD $name $box [odb::dbSBox_create $swire $layer {*}$box $type]]
    }
  }
}

# Pieces are looked up in bins of 10 um across their width.
set bin [ord::microns_to_dbu 10.0]
proc bin_of { vertical bounds bin } {
  lassign $bounds bx1 by1 bx2 by2
  set centre [expr { $vertical ? ($bx1 + $bx2) / 2 : ($by1 + $by2) / 2 }]
  return [expr { $centre / $bin }]
}
set vertical_layers {}
foreach name {M7 M8 M9} {
  dict set vertical_layers $name [expr { [[[ord::get_db_tech] findLayer $name] getDirection] eq "VERTICAL" }]
}
set bins [dict create]
foreach piece $pieces {
  lassign $piece net name bounds
  dict lappend bins $name,[bin_of [dict get $vertical_layers $name] $bounds $bin] $piece
}

proc inside { inner outer } {
  lassign $inner ix1 iy1 ix2 iy2
  lassign $outer ox1 oy1 ox2 oy2
  expr { $ix1 >= $ox1 && $iy1 >= $oy1 && $ix2 <= $ox2 && $iy2 <= $oy2 }
}

# vias
# A via keeps its net where it joins two pieces of VDD, moves to VDD_SW
# where it joins two of VDD_SW, and goes where it would join the two.
# Below M7 only the slices' pins have changed net.
set removed 0
set held [dict create]
foreach swire [$vdd getSWires] {
  foreach sbox [$swire getWires] {
    if { ![$sbox isVia] } {
      continue
    }
    set via [$sbox getBlockVia]
    if { $via eq "NULL" } {
      set via [$sbox getTechVia]
    }
    set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
    if { [lindex $layers 1] ni {M7 M8 M9} } {
      continue
    }
    set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
    set nets {}
    foreach name $layers {
      if { ![dict exists $vertical_layers $name] } {
        set net VDD
        foreach slice $switched {
          if { [inside $box $slice] } {
            set net VDD_SW
          }
        }
        lappend nets $net
        continue
      }
      set net {}
      set centre [bin_of [dict get $vertical_layers $name] $box $bin]
      foreach key [list $name,[expr { $centre - 1 }] $name,$centre $name,[expr { $centre + 1 }]] {
        if { $net ne {} || ![dict exists $bins $key] } {
          continue
        }
        foreach piece [dict get $bins $key] {
          if { [inside $box [lindex $piece 2]] } {
            set net [lindex $piece 0]
            break
          }
        }
      }
      lappend nets $net
    }
    if { [lindex $nets 0] ne [lindex $nets 1] || [lindex $nets 0] eq {} } {
      odb::dbSBox_destroy $sbox
      incr removed
      continue
    }
    set net [lindex $nets 0]
    if { $net eq "VDD_SW" } {
      set type [$sbox getWireShapeType]
      set origin [$sbox getViaXY]
      odb::dbSBox_destroy $sbox
      odb::dbSBox_create $switched_wire $via {*}$origin $type
    }
    foreach name $layers {
      if { [dict exists $vertical_layers $name] } {
        dict lappend held $net,$name $box
      }
    }
  }
}

# Pieces left without a via are floating and go.
set dropped 0
foreach piece $pieces {
  lassign $piece net name bounds sbox
  set found 0
  if { [dict exists $held $net,$name] } {
    lassign $bounds px1 py1 px2 py2
    foreach box [dict get $held $net,$name] {
      lassign $box vx1 vy1 vx2 vy2
      if { $vx1 < $px2 && $px1 < $vx2 && $vy1 < $py2 && $py1 < $vy2 } {
        set found 1
        break
      }
    }
  }
  if { !$found } {
    odb::dbSBox_destroy $sbox
    incr dropped
  }
}
utl::info FLW 751 "VDD_SW: $moved straps split, $removed vias removed, $dropped pieces without a via removed"

# VDD below M7 over the switched slices
# The top's own straps on M1 to M6 can end a little inside a slice's
# edge, where they touch the slice's M6 pins. Over a switched slice that
# joins VDD to VDD_SW, so every such strap is cut back to the slice's edge.
set clipped 0
foreach swire [$vdd getSWires] {
  foreach sbox [$swire getWires] {
    if { [$sbox isVia] } {
      set via [$sbox getBlockVia]
      if { $via eq "NULL" } {
        set via [$sbox getTechVia]
      }
      if { [[$via getTopLayer] getRoutingLevel] > 6 } {
        continue
      }
      set centre [list [expr { ([$sbox xMin] + [$sbox xMax]) / 2 }] [expr { ([$sbox yMin] + [$sbox yMax]) / 2 }]]
      foreach slice $switched {
        if { [inside [concat $centre $centre] $slice] } {
          odb::dbSBox_destroy $sbox
          incr clipped
          break
        }
      }
      continue
    }
    if { [[$sbox getTechLayer] getRoutingLevel] > 6 } {
      continue
    }
    set x1 [$sbox xMin]
    set y1 [$sbox yMin]
    set x2 [$sbox xMax]
    set y2 [$sbox yMax]
    foreach slice $switched {
      lassign $slice sx1 sy1 sx2 sy2
      if { $x1 >= $sx2 || $sx1 >= $x2 || $y1 >= $sy2 || $sy1 >= $y2 } {
        continue
      }
      set layer [$sbox getTechLayer]
      set type [$sbox getWireShapeType]
      if { $x2 - $x1 >= $y2 - $y1 } {
        set keep [list [list $x1 $y1 [expr { min($x2, $sx1) }] $y2] [list [expr { max($x1, $sx2) }] $y1 $x2 $y2]]
      } else {
        set keep [list [list $x1 $y1 $x2 [expr { min($y2, $sy1) }]] [list $x1 [expr { max($y1, $sy2) }] $x2 $y2]]
      }
      odb::dbSBox_destroy $sbox
      foreach piece $keep {
        lassign $piece px1 py1 px2 py2
        if { $px1 < $px2 && $py1 < $py2 } {
          odb::dbSBox_create $swire $layer $px1 $py1 $px2 $py2 $type
        }
      }
      incr clipped
      break
    }
  }
}
utl::info FLW 754 "VDD: $clipped straps and vias below M7 cut back to the switched slices' edges"

# pins on M9
foreach net [list $vdd $vdd_sw] {
  set bterm [lindex [$net getBTerms] 0]
  if { $bterm eq "" } {
    set bterm [odb::dbBTerm_create $net [$net getName]]
    $bterm setSigType POWER
    $bterm setIoType INOUT
    $bterm setSpecial
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if { ![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M9" } {
        odb::dbBox_create $bpin [$sbox getTechLayer] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
      }
    }
  }
  $bpin setPlacementStatus FIRM
}
