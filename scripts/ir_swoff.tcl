package require json

proc fail { message } {
  puts "FAIL $message"
  puts "ir_swoff: FAIL"
  exit 1
}

proc setting { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    return {}
  }
  return $::env($name)
}

proc readable { name } {
  set path [setting $name]
  if { $path eq "" } {
    fail "$name is not set"
  }
  if { ![file readable $path] } {
    fail "$name: cannot read $path"
  }
  return $path
}

proc slurp { path } {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

foreach name {IR_DB IR_CONFIG IR_LIMITS IR_OUT} {
  if { [setting $name] eq "" } {
    fail "$name is not set"
  }
}

# limit and supply
if { [setting IR_LIMIT_PCT] ne "" } {
  set limit [setting IR_LIMIT_PCT]
} elseif { ![regexp -line {^\s*ir_drop_pct\s*=\s*([0-9.]+)\s*$} [slurp [readable IR_LIMITS]] -> limit] } {
  fail "no ir_drop_pct in [setting IR_LIMITS]"
}
if { ![string is double -strict $limit] || $limit <= 0 } {
  fail "the drop limit '$limit' is not a positive number"
}

# Sign-off takes the supply of the typical corner, whose Liberty states it.
set typical [lindex [glob -nocomplain /opt/orfs/flow/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_*.lib*] 0]
if { $typical eq "" } {
  fail "no typical Liberty of the kit to take the supply from"
}
set file [open $typical rb]
set text [read $file]
close $file
if { [string match *.gz $typical] } {
  set text [zlib gunzip $text]
}
if { ![regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> supply] } {
  fail "no nom_voltage in $typical"
}

# feed points
set config [slurp [readable IR_CONFIG]]
if { ![regexp {(?:^|\n)\s*sources\.VDD\s*=\s*\[((?:[^]]|\][^\n])*)\n\s*\]} $config -> body] } {
  fail "no power.sources.VDD list in [setting IR_CONFIG]"
}
set points [regexp -all -inline {\[\s*"(\w+)"\s*,\s*([-0-9.eE+]+)\s*,\s*([-0-9.eE+]+)\s*\]} $body]
if { $points eq {} } {
  fail "power.sources.VDD in [setting IR_CONFIG] holds no point"
}

# powers
set slices_on {u_slice0 u_slice1 u_slice2 u_slice3}
set slices_off {u_slice4 u_slice5 u_slice6 u_slice7}
if { [setting IR_SLICE_MW] ne "" } {
  set slice_mw [setting IR_SLICE_MW]
  set slice_source "estimate"
} else {
  set report [::json::json2dict [slurp [readable IR_SLICE_REPORT]]]
  if { ![dict exists $report figures power_mw] } {
    fail "no figure power_mw in [setting IR_SLICE_REPORT]"
  }
  set slice_mw [dict get $report figures power_mw]
  set slice_source [setting IR_SLICE_REPORT]
}
if { ![string is double -strict $slice_mw] || $slice_mw <= 0 } {
  fail "the slice power '$slice_mw' mW is not a positive number"
}

read_db [readable IR_DB]
set block [ord::get_db_block]
foreach name [concat $slices_on $slices_off] {
  if { [$block findInst $name] eq "NULL" } {
    fail "$name is not in [setting IR_DB]"
  }
}
set vdd [$block findNet VDD]
if { $vdd eq "NULL" } {
  fail "no net VDD in [setting IR_DB]"
}

set cells {}
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} } {
    continue
  }
  lappend cells $inst
  if { ![$inst isPlaced] } {
    incr unplaced
  }
}
if { $unplaced > 0 } {
  fail "$unplaced cells of [setting IR_DB] are not placed"
}
set top_watts 0.0
if { [setting IR_TOP_MW] ne "" } {
  set top_mw [setting IR_TOP_MW]
  if { ![string is double -strict $top_mw] || $top_mw < 0 } {
    fail "the top power '$top_mw' mW is not a number"
  }
  set area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr { $area + double([$master getWidth]) * [$master getHeight] }]
  }
  foreach inst $cells {
    set master [$inst getMaster]
    set watts [expr { 1e-3 * $top_mw * [$master getWidth] * [$master getHeight] / $area }]
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
  }
  set top_watts [expr { 1e-3 * $top_mw }]
  set top_source "estimate"
} else {
  set table [open [readable IR_TOP_POWER]]
  set header [split [gets $table] \t]
  set column [lsearch -exact $header total_w]
  if { [lindex $header 0] ne "instance" || $column < 0 } {
    fail "[setting IR_TOP_POWER] has no instance and total_w columns"
  }
  set power [dict create]
  while { [gets $table line] >= 0 } {
    set fields [split $line \t]
    set watts [lindex $fields $column]
    if { ![string is double -strict $watts] } {
      fail "unreadable line in [setting IR_TOP_POWER]: $line"
    }
    dict set power [lindex $fields 0] $watts
  }
  close $table
  set missing 0
  foreach inst $cells {
    set name [string map {\\ {}} [$inst getName]]
    if { ![dict exists $power $name] } {
      incr missing
      continue
    }
    set watts [dict get $power $name]
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    set top_watts [expr { $top_watts + $watts }]
  }
  if { $missing > 0 } {
    fail "$missing cells of the database have no power in [setting IR_TOP_POWER]"
  }
  set top_source [setting IR_TOP_POWER]
}
foreach name $slices_on {
  set_pdnsim_inst_power -inst $name -power [expr { 1e-3 * $slice_mw }]
}
foreach name $slices_off {
  set_pdnsim_inst_power -inst $name -power 0.0
}

# resistances
# The flow leaves the platform's values for M1 to M7 and the cuts in the
# database, and its final report adds M8 and M9 (layer_rc.tcl). These are
# the values that sign-off reads. No Liberty is read: with one loaded, the
# solver gave other drops at the cells that it covers.
foreach name {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  set layer [[ord::get_db_tech] findLayer $name]
  if { $layer eq "NULL" || [$layer getResistance] <= 0 } {
    fail "[setting IR_DB] gives $name no resistance; the final report sets it"
  }
}

# The feed points become pins, square and as wide as the M9 strap under
# each. The grid's own M9 pins become plain straps, or the solver would
# feed the net over all of them.
set straps {}
foreach swire [$vdd getSWires] {
  foreach sbox [$swire getWires] {
    if { ![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M9" } {
      lappend straps [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
    }
  }
}
set m9 [[ord::get_db_tech] findLayer M9]
set wire [odb::dbSWire_create $vdd ROUTED]
foreach bterm [$vdd getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    odb::dbBPin_destroy $bpin
  }
}
set bterm [lindex [$vdd getBTerms] 0]
if { $bterm eq "" } {
  set bterm [odb::dbBTerm_create $vdd VDD]
}
set bpin [odb::dbBPin_create $bterm]
set count 0
foreach {all layer x y} $points {
  if { $layer ne "M9" } {
    fail "feed point $all is not on M9"
  }
  set px [ord::microns_to_dbu $x]
  set py [ord::microns_to_dbu $y]
  set under {}
  foreach strap $straps {
    lassign $strap sx1 sy1 sx2 sy2
    if { $px >= $sx1 && $px <= $sx2 && $py >= $sy1 && $py <= $sy2 } {
      set under $strap
      break
    }
  }
  if { $under eq {} } {
    fail "feed point $all lies on no M9 strap of VDD"
  }
  lassign $under sx1 sy1 sx2 sy2
  set side [expr { min($sx2 - $sx1, $sy2 - $sy1) }]
  set bx1 [expr { min(max($px - $side / 2, $sx1), $sx2 - $side) }]
  set by1 [expr { min(max($py - $side / 2, $sy1), $sy2 - $side) }]
  odb::dbBox_create $bpin $m9 $bx1 $by1 [expr { $bx1 + $side }] [expr { $by1 + $side }]
  incr count
}
$bpin setPlacementStatus FIRM

# analysis
set_pdnsim_net_voltage -net VDD -voltage $supply
file mkdir [setting IR_OUT]
set voltages [file join [setting IR_OUT] VDD.voltage.csv]
file delete -force $voltages
analyze_power_grid -net VDD -voltage_file $voltages
if { ![file readable $voltages] } {
  fail "analyze_power_grid wrote no $voltages"
}

# worst drop over the instances on VDD
set file [open $voltages]
set header [split [gets $file] ,]
set columns {}
foreach name {Instance {X location} {Y location} Voltage} {
  set index [lsearch -exact $header $name]
  if { $index < 0 } {
    fail "$voltages has no column '$name'"
  }
  lappend columns $index
}
set worst -1.0
set rows 0
while { [gets $file line] >= 0 } {
  set fields [split $line ,]
  lassign [lmap index $columns { lindex $fields $index }] name x y volts
  if { ![string is double -strict $volts] } {
    fail "unreadable line in $voltages: $line"
  }
  set drop [expr { $supply - $volts }]
  if { $drop > $worst } {
    lassign [list $drop $name $x $y] worst worst_name worst_x worst_y
  }
  incr rows
}
close $file
if { $rows == 0 } {
  fail "$voltages holds no instance"
}

set share [expr { 100.0 * $worst / $supply }]
puts [format "VDD with VDD_SW off at %.3g V: top cells %.2f mW (%s), slices 0 to 3 %.2f mW each (%s), %d feed points" \
  $supply [expr { 1e3 * $top_watts }] $top_source $slice_mw $slice_source $count]
puts [format "worst static drop %.2f mV (%.3f%%) at %s (%s, %s), limit %s%%" \
  [expr { 1e3 * $worst }] $share $worst_name $worst_x $worst_y $limit]
if { $share > $limit } {
  fail [format "VDD drops %.3f%% with VDD_SW off, over the limit of %s%%" $share $limit]
}
puts "ir_swoff: PASS"
