# Run as: tclsh tests/floorplan/run.tcl, from the project's root, with
# FLOORPLAN_DB set to the top's placed database. The floorplan check must
# pass on that database and fail, for the planned reason, on each bad
# input made from it.
set root [file normalize [file join [file dirname [info script]] .. ..]]
set here [file join $root tests floorplan]
set check [file join $root scripts check_floorplan.tcl]
set config [file join $root flow dds_top config.mk]
if { ![info exists ::env(FLOORPLAN_DB)] || ![file readable $::env(FLOORPLAN_DB)] } {
  puts "FAIL FLOORPLAN_DB is not set to a readable placed database of the top"
  puts "floorplan: 0 passed, 1 failed"
  exit 1
}
set good [file normalize $::env(FLOORPLAN_DB)]
set work [file join [expr { [info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp" }] floorplan_test_[pid]]
file mkdir $work

proc run_check { db config } {
  set ::env(FLOORPLAN_LEVEL) top
  set ::env(FLOORPLAN_DB) $db
  set ::env(FLOORPLAN_CONFIG) $config
  set status [catch { exec -ignorestderr openroad -no_init -exit -threads 1 $::check 2>@1 } output options]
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
  set lines [lmap line [split $output "\n"] { expr { [string match "FAIL *" $line] ? $line : [continue] } }]
  if { $code == $want_code && ($want_line eq "" || [lsearch -glob $lines $want_line] >= 0) } {
    puts "ok   $name"
    incr ::passed
  } else {
    puts "FAIL $name: exit $code, wanted $want_code with a line like '$want_line'"
    puts [join $lines "\n"]
    incr ::failed
  }
  if { $want_code == 1 } {
    puts [join [lmap line $lines { string cat "     " $line }] "\n"]
  }
}

# good database
lassign [run_check $good $config] code output
expect "placed database passes" $code $output 0 ""

# bad inputs
foreach {mutation line} {
  rotated_slice "FAIL u_slice5 orientation R0, planned MX"
  moved_pin "FAIL pins off their planned edge or layer: 1, link1_valid *"
  broken_chain "FAIL chain * broken: *"
  stitched_spare "FAIL * spare scan flops outside the chains, but * on logic nets"
} {
  set db [file join $work $mutation.odb]
  set ::env(MUTATION) $mutation
  set ::env(MUTATED_DB) $db
  set ::env(FLOORPLAN_DB) $good
  if { [catch { exec -ignorestderr openroad -no_init -exit -threads 1 [file join $here mutate.tcl] 2>@1 } message] ||
       ![file exists $db] } {
    puts "FAIL $mutation: the bad database was not written: $message"
    incr failed
    continue
  }
  lassign [run_check $db $config] code output
  expect "$mutation fails the check" $code $output 1 $line
}
lassign [run_check $good [file join $root tests cases floorplan_wrong_layer.mk]] code output
expect "wrong_layer fails the check" $code $output 1 "FAIL flow setting MAX_ROUTING_LAYER M8, planned M7"

file delete -force $work
puts "floorplan: $passed passed, $failed failed"
exit [expr { $failed > 0 ? 1 : 0 }]
