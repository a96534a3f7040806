# spare cell groups
# The level's own file sets spare_regions (name, instance name pattern,
# groups), spare_cells (kind, master, count), spare_cover_um and
# spare_extra_groups before this is sourced, and spare_tie_master names
# the tie cell, whose output is L. Each region's cells are split into its
# groups by k-means on their placed centres, and a group stands at the
# cell nearest its cluster's centre, so that it never lands on a macro or
# a slice. More groups then go, one at a time, to the logic cell farthest
# from every group while it is more than spare_cover_um away, and the step
# fails if that takes more than spare_extra_groups. Inputs are tied low,
# outputs stay open, and gates and ties are dont_touch. Flops are left
# free, because a dont_touch flop stops the tree builder. The tie net is
# named apart from its tie cell, since a Verilog netlist cannot hold a
# wire and a cell of one name.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc spare_logic_cell {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    return 0
  }
  return [expr {![string match spare_* [$inst getName]]}]
}

proc spare_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# region membership
# a cell belongs to the first region whose pattern matches its name. a
# cell that global placement left over a macro or a slice is legalised
# elsewhere, so it is left out.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set members [dict create]
set logic {}
foreach inst [$block getInsts] {
  if {![spare_logic_cell $inst]} {
    continue
  }
  set centre [spare_centre $inst]
  lassign $centre x y
  set covered 0
  foreach macro $macro_boxes {
    lassign $macro x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      set covered 1
      break
    }
  }
  if {$covered} {
    continue
  }
  lappend logic $centre
  set name [string map {\\ {}} [$inst getName]]
  foreach region $spare_regions {
    lassign $region region_name pattern
    if {[regexp $pattern $name]} {
      dict lappend members $region_name $centre
      break
    }
  }
}

# group sites
set sites {}
foreach region $spare_regions {
  lassign $region region_name pattern groups
  if {![dict exists $members $region_name]} {
    utl::error FLW 1001 "spares: no cell matches region $region_name ($pattern)"
  }
  set points [dict get $members $region_name]
  set count [llength $points]
  if {$count < $groups} {
    utl::error FLW 1002 "spares: region $region_name has $count cells for $groups groups"
  }

  # seeds at even steps along the cells sorted by x + y
  set order [lsort -integer -index 0 [lmap point $points {list [expr {[lindex $point 0] + [lindex $point 1]}] {*}$point}]]
  set centres {}
  for {set k 0} {$k < $groups} {incr k} {
    lappend centres [lrange [lindex $order [expr {int(($k + 0.5) * $count / $groups)}]] 1 2]
  }

  for {set iteration 0} {$iteration < 12} {incr iteration} {
    set sums [lrepeat $groups {0.0 0.0 0}]
    foreach point $points {
      lassign $point x y
      set best 0
      set best_distance ""
      for {set k 0} {$k < $groups} {incr k} {
        lassign [lindex $centres $k] cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $k
          set best_distance $distance
        }
      }
      lassign [lindex $sums $best] sx sy n
      lset sums $best [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$n + 1}]]
    }
    for {set k 0} {$k < $groups} {incr k} {
      lassign [lindex $sums $k] sx sy n
      if {$n > 0} {
        lset centres $k [list [expr {$sx / $n}] [expr {$sy / $n}]]
      }
    }
  }

  set index 0
  foreach centre $centres {
    lassign $centre cx cy
    set nearest ""
    set best_distance ""
    foreach point $points {
      set distance [expr {abs([lindex $point 0] - $cx) + abs([lindex $point 1] - $cy)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set nearest $point
        set best_distance $distance
      }
    }
    lappend sites [list ${region_name}_$index {*}$nearest]
    incr index
  }
}

# cover the rest
set cover [expr {$spare_cover_um * $dbu}]
set extra 0
while {1} {
  set farthest ""
  set farthest_distance -1
  foreach point $logic {
    lassign $point x y
    set nearest_distance ""
    foreach site $sites {
      set distance [expr {abs($x - [lindex $site 1]) + abs($y - [lindex $site 2])}]
      if {$nearest_distance eq "" || $distance < $nearest_distance} {
        set nearest_distance $distance
      }
    }
    if {$nearest_distance > $farthest_distance} {
      set farthest $point
      set farthest_distance $nearest_distance
    }
  }
  if {$farthest_distance <= $cover} {
    break
  }
  if {$extra == $spare_extra_groups} {
    utl::error FLW 1006 [format "spares: a cell at (%.1f, %.1f) um is %.1f um from every group after %d more groups" \
      [expr {double([lindex $farthest 0]) / $dbu}] [expr {double([lindex $farthest 1]) / $dbu}] \
      [expr {double($farthest_distance) / $dbu}] $extra]
  }
  lappend sites [list cover_$extra {*}$farthest]
  incr extra
}

# cells
# a group's cells stand side by side in two rows around its site, and the
# detailed placer legalises them with the rest
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set created 0
set tie_nets {}
foreach site $sites {
  lassign $site group x y
  set tie_master [[ord::get_db] findMaster $spare_tie_master]
  if {$tie_master eq "NULL"} {
    utl::error FLW 1003 "spares: no master $spare_tie_master"
  }
  set tie [odb::dbInst_create $block $tie_master spare_${group}_tie_0]
  set tie_net [odb::dbNet_create $block spare_${group}_low_0]
  [$tie findITerm L] connect $tie_net
  set cells [list $tie]
  foreach entry $spare_cells {
    lassign $entry kind master_name count
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      utl::error FLW 1003 "spares: no master $master_name"
    }
    for {set n 0} {$n < $count} {incr n} {
      set inst [odb::dbInst_create $block $master spare_${group}_${kind}_$n]
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {[$mterm getIoType] eq "INPUT"} {
          [$inst findITerm [$mterm getName]] connect $tie_net
        }
      }
      lappend cells $inst
    }
  }
  lappend tie_nets $tie_net

  set width 0
  foreach inst $cells {
    incr width [[$inst getMaster] getWidth]
  }
  set half [expr {$width / 2}]
  set cell_x [expr {$x - $half / 2}]
  set cell_y $y
  set placed 0
  foreach inst $cells {
    if {$placed >= $half && $cell_y == $y} {
      set cell_x [expr {$x - $half / 2}]
      set cell_y [expr {$y + $row_height}]
    }
    $inst setLocation $cell_x $cell_y
    $inst setPlacementStatus PLACED
    incr cell_x [[$inst getMaster] getWidth]
    incr placed [[$inst getMaster] getWidth]
  }
  incr created [llength $cells]
}

# supplies first, since global_connect skips dont_touch cells
global_connect
foreach net $tie_nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match {*DFF*} [[$inst getMaster] getName]] && ![string match {SDF*} [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
  $net setDoNotTouch 1
}

utl::info FLW 1004 [format "spares: %d groups (%d to cover the rest), %d cells, %.2f%% of %d logic cells" \
  [llength $sites] $extra $created [expr {100.0 * $created / [llength $logic]}] [llength $logic]]
foreach site $sites {
  lassign $site group x y
  utl::info FLW 1005 [format "spares: group %s at (%.1f, %.1f) um" $group [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
