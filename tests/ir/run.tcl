set root [file normalize [file join [file dirname [info script]] .. ..]]
set here [file join $root tests ir]
set check [file join $root scripts ir_swoff.tcl]
foreach name {IR_DB IR_CONFIG} {
  if { ![info exists ::env($name)] || ![file readable $::env($name)] } {
    puts "FAIL $name is not set to a readable file"
    puts "ir: 0 passed, 1 failed"
    exit 1
  }
}
set config [file normalize $::env(IR_CONFIG)]
set work [file join [expr { [info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp" }] ir_test_[pid]]
file mkdir $work
set db [file join $work top.odb]
set ::env(IR_TEST_SOURCE) [file normalize $::env(IR_DB)]
set ::env(IR_TEST_DB) $db
if { [catch { exec -ignorestderr openroad -no_init -exit -threads 1 [file join $here prepare.tcl] 2>@1 } message] ||
     ![file exists $db] } {
  puts "FAIL the test database was not written: $message"
  puts "ir: 0 passed, 1 failed"
  exit 1
}

proc run_check { settings } {
  foreach name [array names ::env IR_*] {
    unset ::env($name)
  }
  array set ::env [dict merge [dict create IR_DB $::db IR_CONFIG $::config \
    IR_LIMITS [file join $::root signoff dds_top.limits.toml] IR_OUT [file join $::work out] \
    IR_SLICE_MW 25 IR_TOP_MW 15] $settings]
  foreach name [dict keys $settings] {
    if { [dict get $settings $name] eq "" } {
      unset ::env($name)
    }
  }
  set status [catch { exec -ignorestderr openroad -no_init -exit -threads 4 $::check 2>@1 } output options]
  set code 0
  if { $status } {
    set code [lindex [dict get $options -errorcode] end]
    if { [lindex [dict get $options -errorcode] 0] ne "CHILDSTATUS" } {
      set code -1
    }
  }
  return [list $code $output]
}

set passed 0
set failed 0
proc expect { name code output want_code want_line } {
  set lines [lsearch -all -inline -regexp [split $output "\n"] {^(FAIL |worst |ir_swoff: |ir_map: |.*\.png: )}]
  if { $code == $want_code && [lsearch -glob $lines $want_line] >= 0 } {
    puts "ok   $name"
    incr ::passed
  } else {
    puts "FAIL $name: exit $code, wanted $want_code with a line like '$want_line'"
    incr ::failed
  }
  puts [join [lmap line $lines { string cat "     " $line }] "\n"]
}

proc spoil { name from to } {
  set file [open $::config]
  set text [read $file]
  close $file
  set count [regsub -- $from $text $to text]
  set path [file join $::work $name.toml]
  set file [open $path w]
  puts -nonewline $file $text
  close $file
  return [list $count $path]
}

# good inputs
lassign [run_check {}] code output
expect "estimates on the given sources pass" $code $output 0 "ir_swoff: PASS"

# maps
# The map script must draw the voltage file of that run, and fail on a
# missing file and on one with an unreadable voltage.
set python [expr { [info exists ::env(PYTHON)] ? $::env(PYTHON) : "python3" }]
set map [file join $root scripts ir_map.py]
set voltages [file join $work out VDD.voltage.csv]
proc run_map { path } {
  set status [catch { exec -ignorestderr $::python $::map $path --out [file join $::work maps] 2>@1 } output]
  return [list [expr { $status ? 1 : 0 }] $output]
}
lassign [run_map $voltages] code output
expect "map of the run's voltages" $code $output 0 "*VDD.png: VDD"
lassign [run_map [file join $work missing VDD.voltage.csv]] code output
expect "map of a missing file" $code $output 1 "ir_map: cannot read *"
if { [file readable $voltages] } {
  set file [open $voltages]
  set lines [split [string trimright [read $file] "\n"] "\n"]
  close $file
  lset lines 1 [regsub {[^,]*$} [lindex $lines 1] {0.69x}]
  set garbled [file join $work garbled VDD.voltage.csv]
  file mkdir [file dirname $garbled]
  set file [open $garbled w]
  puts $file [join $lines "\n"]
  close $file
  lassign [run_map $garbled] code output
  expect "map of an unreadable voltage" $code $output 1 "ir_map: * line 2 cannot be read*"
} else {
  puts "FAIL map of an unreadable voltage: the good run wrote no $voltages to spoil"
  incr failed
}

# bad inputs
lassign [spoil no_sources {\n\s*sources\.VDD\s*=\s*\[[^=]*?\n\]} {}] count path
if { $count != 1 } {
  puts "FAIL no_sources: the configuration has no sources.VDD list to remove"
  incr failed
} else {
  lassign [run_check [dict create IR_CONFIG $path]] code output
  expect "sources removed" $code $output 1 "FAIL no power.sources.VDD list in *"
}
lassign [spoil moved_point {(sources\.VDD\s*=\s*\[\s*\[\s*"M9"\s*,\s*)([0-9.]+)} {\1-5.0}] count path
if { $count != 1 } {
  puts "FAIL moved_point: the configuration has no feed point to move"
  incr failed
} else {
  lassign [run_check [dict create IR_CONFIG $path]] code output
  expect "feed point off the die" $code $output 1 "FAIL feed point * lies on no M9 strap of VDD"
}
lassign [run_check [dict create IR_LIMIT_PCT 0.1]] code output
expect "limit shrunk to 0.1%" $code $output 1 "FAIL VDD drops *, over the limit of 0.1%"
lassign [run_check [dict create IR_SLICE_MW "" IR_SLICE_REPORT [file join $work missing report.json]]] code output
expect "slice report missing" $code $output 1 "FAIL IR_SLICE_REPORT: cannot read *"

file delete -force $work
puts "ir: $passed passed, $failed failed"
exit [expr { $failed > 0 ? 1 : 0 }]
