# the clock tree of TREE_DB as driver and load places in um, for
# clock_tree_image.py
read_db $::env(TREE_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(TREE_TXT) w]

proc place {inst} {
  set box [$inst getBBox]
  return [format "%.2f %.2f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

set die [$block getDieArea]
puts $out [format "die %.2f %.2f" [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $out [format "block %s %.2f %.2f %.2f %.2f" [$inst getName] [expr {[$box xMin] / $dbu}] \
      [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
  }
}

# the nets of core_clk's tree, from the port down through every buffer
# and inverter to the registers' and the slices' clock pins
set queue [list [$block findNet core_clk]]
set nets 0
while {$queue ne {}} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set driver ""
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set driver [format "port %s %.2f %.2f" [$bterm getName] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$iterm isOutputSignal]} {
      set driver "[$inst getName] [place $inst]"
    } elseif {[$master isBlock]} {
      set box [$iterm getBBox]
      lappend loads [format "%s %.2f %.2f" [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    } else {
      lappend loads "[$inst getName] [place $inst]"
      if {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  if {$driver eq "" || $loads eq {}} {
    continue
  }
  puts $out "net [$net getName] $driver"
  foreach load $loads {
    puts $out "load $load"
  }
  incr nets
}
close $out
if {$nets == 0} {
  error "clock_tree_dump.tcl: no net below core_clk in $::env(TREE_DB)"
}
puts "clock_tree_dump: $nets nets below core_clk"
