# mean clock arrival at each balance point of the top's tree, at one
# corner: each region of top registers below its tap, and each slice's
# registers as its pin plus the slice's own mean insertion
foreach lib $::env(POINT_LIBS) {
  read_liberty $lib
}
read_db $::env(POINT_DB)
set block [ord::get_db_block]
if {$::env(POINT_SPEF) ne ""} {
  read_spef $::env(POINT_SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -global_routing
}
set ::env(SDC_MODE) func
set ::clock_tree_built 1
read_sdc constraints/dds_top.sdc

set insertion [open $::env(POINT_INSERTION)]
if {![regexp {mean_ps ([0-9.]+)} [read $insertion] -> slice_insertion]} {
  error "clock_tree_points.tcl: no mean_ps in $::env(POINT_INSERTION)"
}
close $insertion

# registers below a tap, through every buffer of the region's tree
proc registers_below {net} {
  set pins {}
  set queue [list $net]
  while {$queue ne {}} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } else {
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $pins
}

set out [open $::env(POINT_OUT) w]
puts $out [format "%-8s %-16s %6s %8s %8s %8s" kind point pins mean min max]
set means {}
foreach inst [lsort -dictionary [lmap inst [$block getInsts] {$inst getName}]] {
  if {![string match clock_region_tap_* $inst]} {
    continue
  }
  set pins [registers_below [[[$block findInst $inst] findITerm Y] getNet]]
  set arrivals [lsort -real [lmap pin $pins {get_property [get_pins $pin] arrival_max_rise}]]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  lappend means $mean
  puts $out [format "%-8s %-16s %6d %8.1f %8.1f %8.1f" region [string range $inst 17 end] [llength $arrivals] \
    $mean [lindex $arrivals 0] [lindex $arrivals end]]
}
foreach slice {u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7} {
  set pin [get_property [get_pins $slice/core_clk] arrival_max_rise]
  set mean [expr {$pin + $slice_insertion}]
  lappend means $mean
  puts $out [format "%-8s %-16s %6d %8.1f %8.1f %8.1f" slice $slice 1 $mean $pin $pin]
}
set sorted [lsort -real $means]
puts $out [format "points %d, means from %.1f to %.1f ps, spread %.1f ps, slice insertion %.1f ps" \
  [llength $means] [lindex $sorted 0] [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}] $slice_insertion]
close $out
