source [file join [file dirname [info script]] .. common scan_swap.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

proc snap {value origin step} {
  return [expr {$origin + int(floor(double($value - $origin) / $step)) * $step}]
}

# macros by lane
set state_rams {}
set table_rams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {![regexp {lanes\\?\[(\d+)\\?\]} [$inst getName] -> lane]} {
    utl::error FLW 931 "floorplan: macro [$inst getName] belongs to no lane"
  }
  switch [$master getName] {
    fakeregfile_64x64 {
      dict lappend state_rams $lane $inst
    }
    fakeram_256x64 {
      dict lappend table_rams $lane $inst
    }
    default {
      utl::error FLW 932 "floorplan: unexpected macro [$master getName]"
    }
  }
}

# SRAM columns
# each lane's SRAMs stand in a column against a core edge with their pins
# facing the lane's logic: lane 0 on the west edge (mirrored), lane 1 on
# the east edge and a third lane in the middle. the state SRAMs sit at the
# north end, word A (phase, frequency) above word B, and the table SRAM at
# the south end, so the pipeline runs from the state read through the phase
# step and table read toward the combiner and the pins on the south edge.
set gap 2000
set placed_rams {}
dict for {lane rams} $state_rams {
  if {[llength $rams] != 2 || ![dict exists $table_rams $lane]} {
    utl::error FLW 933 "floorplan: lane $lane has [llength $rams] state SRAMs and no single table SRAM"
  }
  set rams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $rams]
  set table [lindex [dict get $table_rams $lane] 0]
  set width [[$table getMaster] getWidth]
  switch $lane {
    0 {
      set orient MY
      set left [$core xMin]
    }
    1 {
      set orient R0
      set left [snap [expr {[$core xMax] - $width}] [$core xMin] $site_width]
    }
    2 {
      set orient R0
      set left [snap [expr {([$core xMin] + [$core xMax] - $width) / 2}] [$core xMin] $site_width]
    }
    default {
      utl::error FLW 934 "floorplan: no column for lane $lane"
    }
  }

  set top [$core yMax]
  foreach ram $rams {
    set ram_width [[$ram getMaster] getWidth]
    set height [[$ram getMaster] getHeight]
    set x [expr {$orient eq "MY" ? $left : [snap [expr {$left + $width - $ram_width}] [$core xMin] $site_width]}]
    set y [snap [expr {$top - $height}] [$core yMin] $row_height]
    $ram setOrient $orient
    $ram setLocation $x $y
    $ram setPlacementStatus FIRM
    lappend placed_rams $ram
    set top [expr {$y - $gap}]
  }
  if {$top - [[$table getMaster] getHeight] < [$core yMin]} {
    utl::error FLW 935 "floorplan: the core is too short for the SRAM column of lane $lane"
  }
  $table setOrient $orient
  $table setLocation $left [$core yMin]
  $table setPlacementStatus FIRM
  lappend placed_rams $table
}

# pins on the M4 tracks
# the router reaches the SRAMs' 24 nm M4 pins only from a track through
# their centres, and at the core edge the table SRAM's pins fall 12 nm off
# the tracks, so each SRAM moves up to the next place where they lie on one
set m4 [[ord::get_db_tech] findLayer M4]
lassign [[$block findTrackGrid $m4] getGridPatternY 0] track_origin track_count track_step
foreach ram $placed_rams {
  set pin_center ""
  foreach mterm [[$ram getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL" || $pin_center ne ""} {
      continue
    }
    foreach box [[lindex [$mterm getMPins] 0] getGeometry] {
      if {[[$box getTechLayer] getName] eq "M4"} {
        set pin_center [expr {([$box yMin] + [$box yMax]) / 2}]
        break
      }
    }
  }
  if {$pin_center eq ""} {
    utl::error FLW 939 "floorplan: [$ram getName] has no M4 signal pin"
  }
  lassign [$ram getLocation] x y
  set offset [expr {($y + $pin_center - $track_origin) % $track_step}]
  if {$offset != 0} {
    $ram setPlacementStatus PLACED
    $ram setLocation $x [expr {$y + $track_step - $offset}]
    $ram setPlacementStatus FIRM
  }
}

# room for hold buffers
# the SRAM inputs need about 50 ps of hold at every corner, so a strip
# beside each pin edge is kept at 40 percent density for the buffers that
# hold repair puts there.
set strip 4000
foreach ram $placed_rams {
  set box [$ram getBBox]
  set halo [expr {int($::env(MACRO_ROWS_HALO_X) * 1000)}]
  if {[$ram getOrient] eq "MY"} {
    set x1 [expr {[$box xMax] + $halo}]
    set x2 [expr {$x1 + $strip}]
  } else {
    set x2 [expr {[$box xMin] - $halo}]
    set x1 [expr {$x2 - $strip}]
  }
  set blockage [odb::dbBlockage_create $block $x1 [$box yMin] $x2 [$box yMax]]
  $blockage setMaxDensity 40.0
}

# pins
# every pin is on M5 on the south edge, in interface groups from west to
# east: scan, BIST, host requests, clock, reset and strobes, host
# responses and samples. the top's west strip serves scan and BIST, and
# its formatter lies to the east.
proc bus_bits {block name} {
  set bits {}
  foreach bterm [$block getBTerms] {
    set bterm_name [$bterm getName]
    if {[string first "$name\[" $bterm_name] == 0 && [regexp {\[(\d+)\]$} $bterm_name -> index]} {
      lappend bits [list $index $bterm_name]
    }
  }
  if {[llength $bits] > 0} {
    return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
  }
  if {[$block findBTerm $name] eq "NULL"} {
    utl::error FLW 936 "floorplan: no port $name"
  }
  return [list $name]
}

set groups {
  {scan_en scan_mode scan_in scan_out}
  {bist_sel bist_start bist_done bist_fail}
  {cfg_req_valid cfg_req_write cfg_req_all_lanes cfg_req_addr cfg_req_wdata}
  {core_rst_n frame_start core_clk move_cmd}
  {cfg_rsp_valid cfg_rsp_error cfg_rsp_rdata}
  {sample_valid sample_data}
}
set pin_pitch 480
set group_gap 2400
set ordered {}
set span [expr {-$group_gap}]
foreach group $groups {
  set names {}
  foreach port $group {
    lappend names {*}[bus_bits $block $port]
  }
  lappend ordered $names
  set span [expr {$span + $group_gap + ([llength $names] - 1) * $pin_pitch}]
}
set placed_pins 0
foreach names $ordered {
  incr placed_pins [llength $names]
}
if {$placed_pins != [llength [$block getBTerms]]} {
  utl::error FLW 937 "floorplan: $placed_pins pins in groups, [llength [$block getBTerms]] ports"
}

set tracks [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
lassign [$tracks getGridPatternX 0] track_offset track_count track_pitch
set x [snap [expr {([$die xMin] + [$die xMax] - $span) / 2}] $track_offset $track_pitch]
foreach names $ordered {
  foreach name $names {
    place_pin -pin_name $name -layer M5 -location [list [expr {$x / 1000.0}] 0.0] -force_to_die_boundary
    set x [expr {$x + $pin_pitch}]
  }
  set x [expr {$x - $pin_pitch + $group_gap}]
}
utl::info FLW 938 "floorplan: [llength $placed_rams] SRAMs and $placed_pins pins placed"
