set block [ord::get_db_block]

# switched rectangle
set x1 {}
foreach name {u_slice4 u_slice5 u_slice6 u_slice7} {
  set box [[$block findInst $name] getBBox]
  if { $x1 eq {} } {
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
  }
  set x1 [expr { min($x1, [$box xMin]) }]
  set y1 [expr { min($y1, [$box yMin]) }]
  set x2 [expr { max($x2, [$box xMax]) }]
  set y2 [expr { max($y2, [$box yMax]) }]
}
utl::info FLW 750 "VDD_SW kept inside [lmap v [list $x1 $y1 $x2 $y2] { ord::dbu_to_microns $v }]"

# VDD_SW straps and vias
# The top grid draws VDD_SW in every third strap slot. Vias outside the
# rectangle go, and straps are cut back to it.
set net [$block findNet VDD_SW]
set removed 0
set clipped 0
foreach swire [$net getSWires] {
  foreach sbox [$swire getWires] {
    set bx1 [$sbox xMin]
    set by1 [$sbox yMin]
    set bx2 [$sbox xMax]
    set by2 [$sbox yMax]
    if { [$sbox isVia] } {
      set x [expr { ($bx1 + $bx2) / 2 }]
      set y [expr { ($by1 + $by2) / 2 }]
      if { $x < $x1 || $x > $x2 || $y < $y1 || $y > $y2 } {
        odb::dbSBox_destroy $sbox
        incr removed
      }
      continue
    }
    set cx1 [expr { max($bx1, $x1) }]
    set cy1 [expr { max($by1, $y1) }]
    set cx2 [expr { min($bx2, $x2) }]
    set cy2 [expr { min($by2, $y2) }]
    if { $cx1 >= $cx2 || $cy1 >= $cy2 } {
      odb::dbSBox_destroy $sbox
      incr removed
    } elseif { $cx1 != $bx1 || $cy1 != $by1 || $cx2 != $bx2 || $cy2 != $by2 } {
      odb::dbSBox_create $swire [$sbox getTechLayer] $cx1 $cy1 $cx2 $cy2 [$sbox getWireShapeType]
      odb::dbSBox_destroy $sbox
      incr clipped
    }
  }
}

# VDD_SW pins
foreach bterm [$net getBTerms] {
  foreach bpin [$bterm getBPins] {
    set keep {}
    foreach box [$bpin getBoxes] {
      set cx1 [expr { max([$box xMin], $x1) }]
      set cy1 [expr { max([$box yMin], $y1) }]
      set cx2 [expr { min([$box xMax], $x2) }]
      set cy2 [expr { min([$box yMax], $y2) }]
      if { $cx1 < $cx2 && $cy1 < $cy2 } {
        lappend keep [list [$box getTechLayer] $cx1 $cy1 $cx2 $cy2]
      }
    }
    odb::dbBPin_destroy $bpin
    if { $keep ne {} } {
      set bpin [odb::dbBPin_create $bterm]
      $bpin setPlacementStatus FIRM
      foreach shape $keep {
        odb::dbBox_create $bpin {*}$shape
      }
    }
  }
}
utl::info FLW 751 "VDD_SW: $removed shapes removed, $clipped straps cut back"
