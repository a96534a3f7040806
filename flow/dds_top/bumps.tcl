set ::bump_pitch 50.0
set ::pad_size 16.0

proc microns { value } {
  ord::dbu_to_microns $value
}

proc inside_polygon { x y points } {
  set inside 0
  set count [llength $points]
  for { set i 0 } { $i < $count } { incr i } {
    lassign [lindex $points $i] xa ya
    lassign [lindex $points [expr { ($i + 1) % $count }]] xb yb
    if { ($ya > $y) != ($yb > $y) && $x < $xa + ($xb - $xa) * ($y - $ya) / double($yb - $ya) } {
      set inside [expr { !$inside }]
    }
  }
  return $inside
}

# The bump array is centred on the die's bounding box. A site is dropped
# where its pad would leave the die, which takes out the sites over the
# link PHY's notch. Power and VSS sites alternate as on a checkerboard,
# and a power site is VDD_SW where its whole pad lies over the rectangle
# of the switched slices, else VDD.
proc bump_sites { } {
  global bump_pitch pad_size
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set points {}
  set polygon [$block getDieAreaPolygon]
  set corners [$polygon getPoints]
  for { set i 0 } { $i < [$corners size] } { incr i } {
    set point [$corners get $i]
    lappend points [list [microns [$point getX]] [microns [$point getY]]]
  }

  set switched {}
  foreach inst [$block getInsts] {
    set iterm [$inst findITerm VDD]
    if { $iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq "VDD_SW" } {
      lappend switched [$inst getBBox]
    }
  }
  if { $switched eq {} } {
    utl::error FLW 760 "no instance has its VDD pin on VDD_SW"
  }
  set sx1 [microns [[lindex $switched 0] xMin]]
  set sy1 [microns [[lindex $switched 0] yMin]]
  set sx2 [microns [[lindex $switched 0] xMax]]
  set sy2 [microns [[lindex $switched 0] yMax]]
  foreach box $switched {
    set sx1 [expr { min($sx1, [microns [$box xMin]]) }]
    set sy1 [expr { min($sy1, [microns [$box yMin]]) }]
    set sx2 [expr { max($sx2, [microns [$box xMax]]) }]
    set sy2 [expr { max($sy2, [microns [$box yMax]]) }]
  }

  # A side of the rectangle that lies closer to the die edge than a pad
  # width is moved out to the edge, since no other pad fits between.
  set dx1 [microns [$die xMin]]
  set dy1 [microns [$die yMin]]
  set dx2 [microns [$die xMax]]
  set dy2 [microns [$die yMax]]
  if { $sx1 - $dx1 < $pad_size } {
    set sx1 $dx1
  }
  if { $sy1 - $dy1 < $pad_size } {
    set sy1 $dy1
  }
  if { $dx2 - $sx2 < $pad_size } {
    set sx2 $dx2
  }
  if { $dy2 - $sy2 < $pad_size } {
    set sy2 $dy2
  }

  set width [microns [$die dx]]
  set height [microns [$die dy]]
  set columns [expr { int(floor(($width - $pad_size) / $bump_pitch)) + 1 }]
  set rows [expr { int(floor(($height - $pad_size) / $bump_pitch)) + 1 }]
  set x0 [expr { [microns [$die xMin]] + ($width - ($columns - 1) * $bump_pitch) / 2.0 }]
  set y0 [expr { [microns [$die yMin]] + ($height - ($rows - 1) * $bump_pitch) / 2.0 }]
  set half [expr { $pad_size / 2.0 }]
  set sites {}
  for { set row 0 } { $row < $rows } { incr row } {
    for { set column 0 } { $column < $columns } { incr column } {
      set x [expr { $x0 + $column * $bump_pitch }]
      set y [expr { $y0 + $row * $bump_pitch }]
      set on_die 1
      foreach {dx dy} [list -$half -$half $half -$half $half $half -$half $half] {
        if { ![inside_polygon [expr { $x + $dx }] [expr { $y + $dy }] $points] } {
          set on_die 0
        }
      }
      if { !$on_die } {
        continue
      }
      if { ($row + $column) % 2 } {
        set net VSS
      } elseif { $x - $half >= $sx1 && $x + $half <= $sx2 && $y - $half >= $sy1 && $y + $half <= $sy2 } {
        set net VDD_SW
      } else {
        set net VDD
      }
      lappend sites [list $column $row $x $y $net]
    }
  }
  return $sites
}

# Feed points of a bump: the crossings of its net's M9 and M8 straps
# under the pad, where the grid has its V8 arrays. A strap under the pad
# that crosses no M8 strap of its net there gets one point in the middle.
proc bump_points { x y net_name } {
  global pad_size
  set half [expr { $pad_size / 2.0 }]
  set px1 [expr { $x - $half }]
  set py1 [expr { $y - $half }]
  set px2 [expr { $x + $half }]
  set py2 [expr { $y + $half }]
  set net [[ord::get_db_block] findNet $net_name]
  set verticals {}
  set horizontals {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if { [$sbox isVia] } {
        continue
      }
      set layer [[$sbox getTechLayer] getName]
      if { $layer ni {M8 M9} } {
        continue
      }
      set bx1 [microns [$sbox xMin]]
      set by1 [microns [$sbox yMin]]
      set bx2 [microns [$sbox xMax]]
      set by2 [microns [$sbox yMax]]
      if { $bx2 <= $px1 || $bx1 >= $px2 || $by2 <= $py1 || $by1 >= $py2 } {
        continue
      }
      if { $layer eq "M9" } {
        lappend verticals [list $bx1 $by1 $bx2 $by2]
      } else {
        lappend horizontals [list $bx1 $by1 $bx2 $by2]
      }
    }
  }
  set points {}
  foreach strap $verticals {
    lassign $strap bx1 by1 bx2 by2
    set cx [expr { ($bx1 + $bx2) / 2.0 }]
    if { $cx <= $px1 || $cx >= $px2 } {
      continue
    }
    set found 0
    foreach cross $horizontals {
      lassign $cross hx1 hy1 hx2 hy2
      set cy [expr { ($hy1 + $hy2) / 2.0 }]
      if { $cy > $py1 && $cy < $py2 && $cy > $by1 && $cy < $by2 && $cx > $hx1 && $cx < $hx2 } {
        lappend points [list $cx $cy]
        set found 1
      }
    }
    if { !$found } {
      set low [expr { max($by1, $py1) }]
      set high [expr { min($by2, $py2) }]
      lappend points [list $cx [expr { ($low + $high) / 2.0 }]]
    }
  }
  return [lsort -unique $points]
}

proc bump_sources { } {
  set sources [dict create VDD {} VDD_SW {} VSS {}]
  foreach site [bump_sites] {
    lassign $site column row x y net
    set points [bump_points $x $y $net]
    if { $points eq {} } {
      utl::error FLW 761 [format "bump at (%.3f, %.3f) lies over no M9 strap of %s" $x $y $net]
    }
    foreach point $points {
      dict lappend sources $net $point
    }
  }
  return $sources
}

# Run by itself, the file reads the database in BUMPS_DB and writes the
# sign-off sources table to BUMPS_TOML.
if { [info level] == 0 && [info exists ::env(BUMPS_DB)] } {
  foreach name {BUMPS_DB BUMPS_TOML} {
    if { ![info exists ::env($name)] || $::env($name) eq "" } {
      puts stderr "bumps.tcl: $name is not set"
      exit 1
    }
  }
  if { ![file readable $::env(BUMPS_DB)] } {
    puts stderr "bumps.tcl: cannot read $::env(BUMPS_DB)"
    exit 1
  }
  read_db $::env(BUMPS_DB)
  set sites [bump_sites]
  set sources [bump_sources]
  set out [open $::env(BUMPS_TOML) w]
  puts $out "# generated by flow/dds_top/bumps.tcl (make top-bumps) from the top's grid:"
  puts $out "# the feed points of each bump on its net's M9 straps under a $pad_size um pad"
  puts $out "\[power\]"
  foreach net {VDD VDD_SW VSS} {
    set bumps [llength [lsearch -all -index 4 $sites $net]]
    set points [dict get $sources $net]
    if { $points eq {} } {
      puts stderr "bumps.tcl: no bump on $net"
      exit 1
    }
    utl::info FLW 762 "$net: $bumps bumps, [llength $points] feed points"
    puts $out "sources.$net = \["
    foreach point $points {
      puts $out [format "  \[\"M9\", %.3f, %.3f\]," {*}$point]
    }
    puts $out "\]"
  }
  close $out
}
