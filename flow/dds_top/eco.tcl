# setup ahead of hold
# The shared ECO script repairs slew, capacitance and hold. The top's
# routed database can also miss setup at SS by a few ps, so each hold
# repair that the script makes is preceded here by a setup repair on the
# same extracted parasitics, and the hold repair then sees the cells that
# the setup repair sized.
rename repair_timing repair_timing_alone
proc repair_timing {args} {
  if {"-hold" in $args && [sta::worst_slack -corner slow -max] < 0.0} {
    utl::info FLW 1010 [format "eco: setup WNS %.1f ps at SS, repaired ahead of hold" [sta::worst_slack -corner slow -max]]
    repair_timing_alone -setup -setup_margin $::env(ECO_SETUP_MARGIN) -max_buffer_percent $::env(ECO_MAX_BUFFER_PERCENT)
  }
  repair_timing_alone {*}$args
}
# spare cover of the late cells
# Spares are placed after global placement, so a cell that the tree's
# repair or this ECO adds later can stand far from every group (run
# closing-10 left a long-wire buffer 71.6 um from one). Ahead of the
# legalisation, a copy of an existing group goes to each logic cell that
# is still more than ECO_SPARE_COVER_UM from every group's centre,
# farthest first, up to ECO_SPARE_GROUPS new groups.
proc spare_cover {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set groups [dict create]
  set logic {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ni {CORE CORE_TIELOW CORE_TIEHIGH}
      || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    set centre [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[regexp {^spare_(.+)_([a-z0-9]+)_(\d+)$} [$inst getName] -> group kind index]} {
      dict lappend groups $group [list $kind $index [$master getName] {*}$centre]
    } else {
      lappend logic $centre
    }
  }
  if {![dict size $groups]} {
    utl::error FLW 1011 "eco: no spare group to copy"
  }
  set template {}
  set sites {}
  dict for {group cells} $groups {
    if {[llength $cells] > [llength $template]} {
      set template [lsort -index 0 $cells]
    }
    set x 0
    set y 0
    foreach cell $cells {
      incr x [lindex $cell 3]
      incr y [lindex $cell 4]
    }
    lappend sites [list [expr {$x / [llength $cells]}] [expr {$y / [llength $cells]}]]
  }

  set cover [expr {$::env(ECO_SPARE_COVER_UM) * $dbu}]
  set added 0
  while {1} {
    set farthest ""
    set farthest_distance -1
    foreach point $logic {
      lassign $point x y
      set nearest ""
      foreach site $sites {
        set distance [expr {abs($x - [lindex $site 0]) + abs($y - [lindex $site 1])}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
        }
      }
      if {$nearest > $farthest_distance} {
        set farthest $point
        set farthest_distance $nearest
      }
    }
    if {$farthest_distance <= $cover} {
      break
    }
    lassign $farthest x y
    if {$added == $::env(ECO_SPARE_GROUPS)} {
      utl::error FLW 1012 [format "eco: a cell at (%.1f, %.1f) um is %.1f um from every spare group after %d more groups" \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($farthest_distance) / $dbu}] $added]
    }

    # the tie first, then the gates and flops, in one row across the site
    set group eco_$added
    set tie_net [odb::dbNet_create $block spare_${group}_low_0]
    set cells {}
    foreach entry $template {
      lassign $entry kind index master_name
      set master [[ord::get_db] findMaster $master_name]
      set inst [odb::dbInst_create $block $master spare_${group}_${kind}_$index]
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {$kind eq "tie" && [$iterm isOutputSignal]} {
          $iterm connect $tie_net
        } elseif {$kind ne "tie" && [$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      if {$kind eq "tie"} {
        set cells [linsert $cells 0 $inst]
      } else {
        lappend cells $inst
      }
    }
    set width 0
    foreach inst $cells {
      incr width [[$inst getMaster] getWidth]
    }
    set cell_x [expr {$x - $width / 2}]
    foreach inst $cells {
      $inst setLocation $cell_x $y
      $inst setPlacementStatus PLACED
      incr cell_x [[$inst getMaster] getWidth]
    }

    # supplies ahead of dont_touch, which global_connect skips
    global_connect
    foreach inst $cells {
      if {![regexp {DFF|^SDF} [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
      }
    }
    $tie_net setDoNotTouch 1
    lappend sites [list $x $y]
    utl::info FLW 1013 [format "eco: spare group %s at (%.1f, %.1f) um, %.1f um from the nearest group" \
      $group [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($farthest_distance) / $dbu}]]
    incr added
  }
  utl::info FLW 1014 "eco: $added spare groups added"
}
rename detailed_placement detailed_placement_alone
proc detailed_placement {args} {
  spare_cover
  detailed_placement_alone {*}$args
}

source [file join [file dirname [info script]] .. common eco.tcl]
