# slice grid
# Columns start after the 20 um west strip and rows after a 4 um south
# margin. The column and row pitch is the slice plus a 12 um channel,
# rounded down to whole sites and rows so that no channel grows past 12 um,
# and a 4 um margin closes the die to the east and north. The notch for the
# link PHY begins 8 um east of slice 1 and 8 um below slice 5, which leaves
# strips for the link wires only, and runs to the die's south and east
# edges. The core is the die less 1.08 um (20 sites, 4 rows) on every
# edge, so that no rail or via of the power grid lies on the die edge.
# Sites are 0.054 um wide and rows 0.27 um high.
proc snap { value axis direction } {
  set step [expr { $axis eq "x" ? 0.054 : 0.27 }]
  set steps [expr { $value / $step }]
  switch $direction {
    down { set steps [expr { floor($steps + 1e-6) }] }
    up { set steps [expr { ceil($steps - 1e-6) }] }
    near { set steps [expr { round($steps) }] }
  }
  return [format %.3f [expr { $steps * $step }]]
}

proc slice_grid { width height } {
  set x_origin [snap 20.0 x near]
  set y_origin [snap 4.0 y near]
  set x_pitch [snap [expr { $width + 12.0 }] x down]
  set y_pitch [snap [expr { $height + 12.0 }] y down]
  return [list $x_origin $y_origin $x_pitch $y_pitch]
}

proc die_and_core { width height } {
  lassign [slice_grid $width $height] x_origin y_origin x_pitch y_pitch
  set die_x [snap [expr { $x_origin + 2 * $x_pitch + $width + 4.0 }] x up]
  set die_y [snap [expr { $y_origin + 2 * $y_pitch + $height + 4.0 }] y up]
  set notch_x [snap [expr { $x_origin + $x_pitch + $width + 8.0 }] x up]
  set notch_y [snap [expr { $y_origin + $y_pitch - 8.0 }] y down]
  set die [list 0 0 $notch_x 0 $notch_x $notch_y $die_x $notch_y $die_x $die_y 0 $die_y]
  set inset 1.08
  set core {}
  foreach {x y} $die {
    lappend core [format %.3f [expr { $x == 0 ? $inset : $x - $inset }]] \
      [format %.3f [expr { $y == 0 ? $inset : ($y == $notch_y ? $y + $inset : $y - $inset) }]]
  }
  return [list $die $core]
}

# Run by itself on the slice LEF, the file prints the die and core
# polygons for the flow settings.
if { [info exists argv0] && [file tail $argv0] eq "grid.tcl" } {
  set lef [lindex $argv 0]
  if { [catch { open $lef } file] } {
    puts stderr "grid.tcl: cannot read the slice abstract $lef"
    exit 1
  }
  set size {}
  while { [gets $file line] >= 0 } {
    if { [regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line -> width height] } {
      set size [list $width $height]
      break
    }
  }
  close $file
  if { $size eq {} } {
    puts stderr "grid.tcl: no SIZE in $lef"
    exit 1
  }
  puts [join [die_and_core {*}$size]]
}
