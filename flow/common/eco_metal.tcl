set start_time [clock seconds]
read_db $::env(ECO_START)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set reach [expr {round($::env(ECO_REACH) * $units)}]
set prefix $::env(ECO_NET_PREFIX)
set report $::env(ECO_REPORT)
source $::env(ECO_PATCH)

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# the database escapes brackets that are not a bus index
proc find_object {kind name} {
  set object [[ord::get_db_block] find$kind $name]
  if {$object eq "NULL"} {
    set object [[ord::get_db_block] find$kind [string map {[ \\[ ] \\]} $name]]
  }
  return $object
}

proc has_loads {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  expr {[llength [$net getBTerms]] > 0}
}

proc new_net {} {
  global block prefix net_count
  while {[$block findNet ${prefix}_$net_count] ne "NULL"} {
    incr net_count
  }
  set net [odb::dbNet_create $block ${prefix}_$net_count]
  incr net_count
  return $net
}
set net_count 0

# spare cells
# a spare is free while every input is on its group's tie net and its
# output drives nothing
set spare_pattern {^spare_([a-z0-9_]+)_(inv|buf|nand2|nor2|aoi21|oai21|mux|sdfh|dffhqn|dffasrhqn|tie)_([0-9]+)$}
set tie_pattern {^spare_[a-z0-9_]+_low_[0-9]+$}
set tie_nets [dict create]
set spares [dict create]
set spare_count 0
foreach inst [$block getInsts] {
  if {![regexp $spare_pattern [$inst getName] -> group kind index]} {
    continue
  }
  incr spare_count
  if {$kind eq "tie"} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        dict lappend tie_nets $group [$iterm getNet]
      }
    }
    continue
  }
  set free 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL" || ![regexp $tie_pattern [$net getName]]} {
        set free 0
      }
    } elseif {[$iterm isOutputSignal] && $net ne "NULL" && [has_loads $net]} {
      set free 0
    }
  }
  if {$free} {
    dict lappend spares $kind [list $inst $group [centre [$inst getBBox]]]
  }
}
set tie_places {}
dict for {group nets} $tie_nets {
  foreach iterm [[lindex $nets 0] getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend tie_places [list [lindex $nets 0] [centre [[$iterm getInst] getBBox]]]
    }
  }
}
utl::info FLW 800 "eco metal: $spare_count spare cells, [llength $tie_places] tie nets, [llength $eco_endpoints] endpoints to patch"

# endpoints
set gate_kinds [dict create]
set gate_inputs [dict create]
foreach gate $eco_gates {
  lassign $gate name kind inputs
  dict set gate_kinds $name $kind
  dict set gate_inputs $name $inputs
}
set endpoint_places {}
foreach endpoint $eco_endpoints {
  lassign $endpoint key driver
  if {[string match port:* $key]} {
    set bterm [$block findBTerm [string range $key 5 end]]
    if {$bterm eq "NULL"} {
      utl::error FLW 801 "eco metal: no port [string range $key 5 end] in the start database"
    }
    set place [centre [$bterm getBBox]]
  } else {
    set split [string last : $key]
    set inst [find_object Inst [string range $key 0 [expr {$split - 1}]]]
    if {$inst eq "NULL" || [$inst findITerm [string range $key [expr {$split + 1}] end]] eq "NULL"} {
      utl::error FLW 801 "eco metal: no pin $key in the start database"
    }
    set place [centre [$inst getBBox]]
  }
  lappend endpoint_places $place
}

# spares for the gates
# each gate takes the nearest free spare of its kind to the endpoint that
# first reaches it. every gate is given a spare before anything is edited,
# so that a cone that can't be built leaves no half-made database.
set assigned [dict create]
set missing {}
foreach endpoint $eco_endpoints place $endpoint_places {
  lassign $endpoint key driver
  set stack [list $driver]
  while {[llength $stack] > 0} {
    set gate [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {![dict exists $gate_kinds $gate] || [dict exists $assigned $gate]} {
      continue
    }
    set kind [dict get $gate_kinds $gate]
    set best -1
    set best_distance $reach
    set candidates [expr {[dict exists $spares $kind] ? [dict get $spares $kind] : {}}]
    for {set i 0} {$i < [llength $candidates]} {incr i} {
      set gap [distance $place [lindex $candidates $i 2]]
      if {$gap <= $best_distance} {
        set best $i
        set best_distance $gap
      }
    }
    if {$best < 0} {
      lappend missing "$kind for $key"
      dict set assigned $gate {}
    } else {
      dict set assigned $gate [lindex $candidates $best]
      dict set spares $kind [lreplace $candidates $best $best]
    }
    lappend stack {*}[dict get $gate_inputs $gate]
  }
}
if {[llength $missing] > 0} {
  foreach item [lsort -unique $missing] {
    utl::warn FLW 802 "eco metal: no free spare [lindex $item 0] within $::env(ECO_REACH) um of [lindex $item 2]"
  }
  utl::error FLW 803 "eco metal: [llength $missing] gates found no free spare within $::env(ECO_REACH) um, and the database was not written"
}

# the incremental global route follows every connection made from here on
if {[llength $eco_endpoints] > 0} {
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental
}

# leaves of the cones
set sources [dict create]
foreach leaf $eco_leaves {
  lassign $leaf name where
  if {[string match port:* $where]} {
    set bterm [$block findBTerm [string range $where 5 end]]
    if {$bterm eq "NULL"} {
      utl::error FLW 801 "eco metal: no port [string range $where 5 end] in the start database"
    }
    set net [$bterm getNet]
  } elseif {[string match net:* $where]} {
    set net [find_object Net [string range $where 4 end]]
    if {$net eq "NULL"} {
      utl::error FLW 801 "eco metal: no net [string range $where 4 end] in the start database"
    }
  } else {
    regexp {^out:(.*):([^:]+)$} $where -> inst_name pin
    set inst [find_object Inst $inst_name]
    if {$inst eq "NULL" || [set iterm [$inst findITerm $pin]] eq "NULL"} {
      utl::error FLW 801 "eco metal: no pin $inst_name/$pin in the start database"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set net [new_net]
      $iterm connect $net
    }
  }
  dict set sources $name $net
}

# rewire the spares
set changed_nets [dict create]
set pins_of {inv {A} buf {A} nand2 {A B} nor2 {A B} aoi21 {A1 A2 B} oai21 {A1 A2 B} mux {A1 A2 B1 B2}}
set used [dict create]
dict for {gate spare} $assigned {
  lassign $spare inst group
  set net [new_net]
  set output [$inst findITerm Y]
  if {[$output getNet] ne "NULL"} {
    dict set changed_nets [[$output getNet] getName] 1
    $output disconnect
  }
  $output connect $net
  dict set sources $gate $net
  dict incr used [dict get $gate_kinds $gate]
}
dict for {gate spare} $assigned {
  lassign $spare inst group
  foreach pin [dict get $pins_of [dict get $gate_kinds $gate]] input [dict get $gate_inputs $gate] {
    set iterm [$inst findITerm $pin]
    dict set changed_nets [[$iterm getNet] getName] 1
    $iterm disconnect
    if {$input eq "0"} {
      set net [lindex [dict get $tie_nets $group] 0]
    } else {
      set net [dict get $sources $input]
    }
    $iterm connect $net
    dict set changed_nets [$net getName] 1
  }
  dict set changed_nets [[dict get $sources $gate] getName] 1
}

# reconnect the endpoints
set old_nets {}
foreach endpoint $eco_endpoints place $endpoint_places {
  lassign $endpoint key driver
  if {$driver eq "0"} {
    set nearest {}
    foreach tie $tie_places {
      if {$nearest eq "" || [distance $place [lindex $tie 1]] < [distance $place [lindex $nearest 1]]} {
        set nearest $tie
      }
    }
    if {$nearest eq ""} {
      utl::error FLW 804 "eco metal: $key is tied low, and the database has no tie net"
    }
    set net [lindex $nearest 0]
  } else {
    set net [dict get $sources $driver]
  }
  if {[string match port:* $key]} {
    set term [$block findBTerm [string range $key 5 end]]
  } else {
    set split [string last : $key]
    set term [[find_object Inst [string range $key 0 [expr {$split - 1}]]] findITerm [string range $key [expr {$split + 1}] end]]
  }
  if {[$term getNet] ne "NULL"} {
    lappend old_nets [$term getNet]
    dict set changed_nets [[$term getNet] getName] 1
  }
  $term disconnect
  $term connect $net
  dict set changed_nets [$net getName] 1
}

# dead gates
# a gate whose outputs drive nothing any more is cut from its inputs,
# which go to the nearest tie net as a spare's do, and the sweep goes on
# through the nets that it read. flops, macros, spares and clock cells stay.
set dead 0
set destroyed 0
set queue $old_nets
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[has_loads $net]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(DFF|SDF|DLL|DHL|ICG|TIE)} [$master getName]] \
      || [regexp $spare_pattern [$inst getName]]} {
      continue
    }
    set live 0
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL" && [has_loads [$other getNet]]} {
        set live 1
      }
    }
    if {$live} {
      continue
    }
    incr dead
    set place [centre [$inst getBBox]]
    set nearest {}
    foreach tie $tie_places {
      if {$nearest eq "" || [distance $place [lindex $tie 1]] < [distance $place [lindex $nearest 1]]} {
        set nearest $tie
      }
    }
    foreach other [$inst getITerms] {
      set other_net [$other getNet]
      if {$other_net eq "NULL" || [$other_net isSpecial]} {
        continue
      }
      dict set changed_nets [$other_net getName] 1
      $other disconnect
      if {[$other isInputSignal]} {
        lappend queue $other_net
        if {$nearest ne ""} {
          $other connect [lindex $nearest 0]
          dict set changed_nets [[lindex $nearest 0] getName] 1
        }
      }
    }
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset changed_nets [$net getName]
    odb::dbNet_destroy $net
    incr destroyed
  }
}
utl::info FLW 805 "eco metal: [dict size $assigned] spares used, $dead dead gates cut, $destroyed nets removed, [dict size $changed_nets] nets to route"

# routing
# only the changed nets lose their wires. with none changed the router
# is not run and every wire stays as it was.
set drc_report [file rootname $report]_drc.rpt
set router_violations 0
if {[dict size $changed_nets] > 0} {
  foreach name [dict keys $changed_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  set unguided 0
  foreach name [dict keys $changed_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 \
      && [llength [$net getGuides]] == 0} {
      utl::warn FLW 812 "eco metal: $name got no guides from the incremental global route"
      incr unguided
    }
  }
  if {$unguided > 0} {
    utl::error FLW 809 "eco metal: $unguided changed nets got no guides"
  }
  file delete $drc_report
  detailed_route -output_drc $drc_report -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
  if {![file exists $drc_report]} {
    utl::error FLW 806 "eco metal: the router wrote no report $drc_report"
  }
  set channel [open $drc_report]
  set router_violations [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  if {$router_violations > 0} {
    utl::error FLW 810 "eco metal: $router_violations router violations remain, see $drc_report"
  }
}

# fill
# no cell moves, so the fill of the start database must stand as it is
proc fill_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isFiller]} {
      incr count
    }
  }
  return $count
}
set fill_before [fill_count]
filler_placement $::env(FILL_CELLS)
if {[fill_count] != $fill_before} {
  utl::error FLW 811 "eco metal: fill went from $fill_before to [fill_count] cells, so the start database had a gap"
}
check_placement -verbose
write_db $::env(ECO_OUTPUT)

set channel [open $report w]
puts $channel [format "%-28s %8d" "endpoints patched" [llength $eco_endpoints]]
puts $channel [format "%-28s %8d" "free spares at the start" [expr {[dict size $assigned] + [llength [concat {*}[dict values $spares]]]}]]
foreach kind {inv buf nand2 nor2 aoi21 oai21 mux} {
  puts $channel [format "%-28s %8d" "spare $kind used" [expr {[dict exists $used $kind] ? [dict get $used $kind] : 0}]]
}
puts $channel [format "%-28s %8d" "dead gates cut" $dead]
puts $channel [format "%-28s %8d" "nets removed" $destroyed]
puts $channel [format "%-28s %8d" "nets routed again" [dict size $changed_nets]]
puts $channel [format "%-28s %8s" "router violations" [expr {[dict size $changed_nets] > 0 ? $router_violations : "not run"}]]
puts $channel [format "%-28s %8d" "fill cells" $fill_before]
puts $channel [format "%-28s %8d s" "runtime" [expr {[clock seconds] - $start_time}]]
close $channel
