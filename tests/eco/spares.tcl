read_db $::env(SPARE_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

set anchor [$block findInst $::env(SPARE_ANCHOR)]
if {$anchor eq "NULL"} {
  set anchor [$block findInst [string map {[ \\[ ] \\]} $::env(SPARE_ANCHOR)]]
}
if {$anchor eq "NULL"} {
  utl::error FLW 820 "spares: no instance $::env(SPARE_ANCHOR)"
}
set box [$anchor getBBox]
set anchor_x [expr {([$box xMin] + [$box xMax]) / 2}]
set anchor_y [expr {([$box yMin] + [$box yMax]) / 2}]

# slice groups around the anchor
# each group is placed near a point of a grid of 8 um pitch, and the
# placer finds its sites with every other cell held
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}

set kinds {inv INVx2 2 buf BUFx2 2 nand2 NAND2x1 2 nor2 NOR2x1 2 aoi21 AOI21x1 1 oai21 OAI21x1 1 mux AO22x1 1 sdfh SDFHx1 1 tie TIELOx1 1}
set groups $::env(SPARE_GROUPS)
set side [expr {int(ceil(sqrt($groups)))}]
set pitch [expr {8 * $units}]
set spares {}
set kept {}
for {set group 0} {$group < $groups} {incr group} {
  set x [expr {$anchor_x + ($group % $side - $side / 2) * $pitch}]
  set y [expr {$anchor_y + ($group / $side - $side / 2) * $pitch}]
  set name fixture$group
  set tie [odb::dbNet_create $block spare_${name}_tie_0]
  foreach {kind cell count} $kinds {
    set master [$db findMaster ${cell}_ASAP7_75t_R]
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master spare_${name}_${kind}_$index]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend spares $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {$kind eq "tie" && [$iterm isOutputSignal]} {
          $iterm connect $tie
        } elseif {$kind ne "tie" && [$iterm isInputSignal]} {
          $iterm connect $tie
        }
      }
      if {$kind ni {sdfh}} {
        lappend kept $inst
      }
    }
  }
}
# a site of room on each side keeps the neighbours' pins reachable, since
# a spare that abuts a pin left the router without access to it (DRT-1231)
set_placement_padding -instances [lmap inst $spares {$inst getName}] -left 1 -right 1
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
# global_connect skips a cell that is dont_touch, so the gates and ties
# are kept only once their supplies are connected
global_connect
foreach inst $kept {
  $inst setDoNotTouch 1
}
check_placement -verbose
utl::info FLW 821 "spares: [llength $spares] spare cells in $groups groups"

# tie nets
global_route -end_incremental
for {set group 0} {$group < $groups} {incr group} {
  if {[llength [[$block findNet spare_fixture${group}_tie_0] getGuides]] == 0} {
    utl::error FLW 823 "spares: spare_fixture${group}_tie_0 got no guides"
  }
}
set drc_report $::env(SPARE_OUTPUT_DIR)/spares_drc.rpt
# a pin still left without access loses its net's wires, and the route
# runs again
for {set attempt 0} {$attempt < 4} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1} message]
  set output [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  if {![regexp {Pin (\S+) does not have access point} $output -> pin] || $attempt == 3} {
    utl::error FLW 824 "spares: the router stopped with $message"
  }
  set split [string last / $pin]
  set net [[[$block findInst [string range $pin 0 [expr {$split - 1}]]] findITerm [string range $pin [expr {$split + 1}] end]] getNet]
  utl::warn FLW 825 "spares: no access to $pin, [$net getName] is routed again"
  odb::dbWire_destroy [$net getWire]
}
set channel [open $drc_report]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel
if {$violations > 0} {
  utl::error FLW 822 "spares: $violations router violations, see $drc_report"
}
filler_placement $::env(FILL_CELLS)
check_placement -verbose
write_db $::env(SPARE_OUTPUT_DIR)/6_final.odb
write_def $::env(SPARE_OUTPUT_DIR)/6_final.def
