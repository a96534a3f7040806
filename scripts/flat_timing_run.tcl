set root [file normalize [file join [file dirname [info script]] ..]]
set check [lindex $argv 0]
set corners {slow fast}
switch $check {
  flat_timing {
    # each mode and corner flat, and at the top on the slice views
    set sessions {}
    foreach mode {func func_swoff mbist scan_shift} {
      foreach corner $corners {
        lappend sessions [list flat $mode $corner] [list top $mode $corner]
      }
    }
    set work_default build/checks/flat
    set pass_line "flat timing * pass"
  }
  sample_path {
    set sessions [concat {*}[lmap mode {func func_swoff} { lmap corner $corners { list flat $mode $corner } }]]
    set work_default build/checks/sample_path
    set pass_line "sample path * pass"
  }
  clock_tree_check {
    set sessions [concat {*}[lmap level {slice top flat} { lmap corner $corners { list $level func $corner } }]]
    set work_default build/checks/clock
    set pass_line "clock tree * pass"
  }
  default {
    puts "FAIL the check is '$check', not flat_timing, sample_path or clock_tree_check"
    exit 1
  }
}
if {![info exists ::env(CHECK_WORK)] || $::env(CHECK_WORK) eq ""} {
  set ::env(CHECK_WORK) $work_default
}
set work $::env(CHECK_WORK)
file mkdir $work
set script [file join $root scripts $check.tcl]
set parallel 2
set timeout 3600

# sessions
# a session still running at the time-out is stopped, and fails
proc start {level mode corner} {
  set name ${level}_${mode}_${corner}
  set log [file join $::work ${::check}_$name.log]
  set status [file join $::work ${::check}_$name.status]
  file delete -force $status
  set tool [expr {$level eq "flat" ? "sta" : "openroad"}]
  set command "TIMING_LEVEL=$level TIMING_MODE=$mode TIMING_CORNER=$corner\
    timeout $::timeout $tool -no_init -exit -threads 2 $::script > $log 2>&1; echo \$? > $status"
  exec sh -c $command &
  return [list $name $log $status $level]
}

# a flat session holds the whole chip, so only one runs at a time
set pending $sessions
set running {}
set finished {}
while {[llength $pending] || [llength $running]} {
  foreach session $pending {
    set flat_running [llength [lsearch -all -exact -index 3 $running flat]]
    if {[llength $running] >= $parallel || ([lindex $session 0] eq "flat" && $flat_running)} {
      continue
    }
    lappend running [start {*}$session]
    set pending [lreplace $pending [lsearch -exact $pending $session] [lsearch -exact $pending $session]]
  }
  after 5000
  set still {}
  foreach entry $running {
    if {[file exists [lindex $entry 2]] && [file size [lindex $entry 2]] > 0} {
      lappend finished $entry
    } else {
      lappend still $entry
    }
  }
  set running $still
}

# results, in the order of the sessions
set failures 0
set rows {}
set within {}
set blocks {}
foreach session $sessions {
  set name [join $session _]
  set entry [lsearch -inline -index 0 $finished $name]
  lassign $entry name log status
  set channel [open $status]
  set code [string trim [read $channel]]
  close $channel
  set channel [open $log]
  set lines [split [read $channel] "\n"]
  close $channel
  set passed [expr {[lsearch -glob $lines $pass_line] >= 0}]
  set block {}
  set inside 0
  foreach line $lines {
    if {[string match "FAIL *" $line]} {
      puts "$name: $line"
      continue
    }
    if {[regexp {^(SUMMARY|SAMPLE)\t} $line]} {
      lappend rows [lrange [split $line \t] 1 end]
    }
    if {[regexp {^WITHIN\t} $line]} {
      lappend within [lrange [split $line \t] 1 end]
    }
    if {[string match "clock tree of *" $line]} {
      set inside 1
    }
    if {$inside && ![string match $pass_line $line] && $line ne ""} {
      lappend block $line
    }
  }
  lappend blocks $block
  if {$code != 0 || !$passed} {
    puts "FAIL $name: exit $code[expr {$passed ? "" : ", no pass line"}], log $log"
    incr failures
  }
}

# views against flat
# each mode and corner's boundary slack at the top on the slice views
# must not read better than flat
set compared {}
if {$check eq "flat_timing"} {
  foreach session $sessions {
    lassign $session level mode corner
    if {$level ne "flat"} {
      continue
    }
    set flat_table [file join $work boundary_flat_${mode}_$corner.tsv]
    set view_table [file join $work boundary_top_${mode}_$corner.tsv]
    set code [catch {exec tclsh [file join $root scripts flat_timing_compare.tcl] $flat_table $view_table} output]
    set passed 0
    foreach line [split $output "\n"] {
      if {[string match "FAIL *" $line]} {
        puts "views against flat ${mode}_$corner: $line"
      } elseif {[regexp {^COMPARE\t} $line]} {
        lappend compared [lrange [split $line \t] 1 end]
      } elseif {[string match "views against flat * pass" $line]} {
        set passed 1
      }
    }
    if {$code || !$passed} {
      puts "FAIL views against flat ${mode}_$corner: [expr {$code ? "the views read better than flat or were not compared" : "no pass line"}]"
      incr failures
    }
  }
}

# table
puts ""
switch $check {
  flat_timing {
    puts [format "%-11s %-6s %10s %12s %10s %12s  %s" mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS" "worst setup and hold endpoints"]
    foreach row $rows {
      lassign $row mode corner - setup setup_tns - setup_to - hold hold_tns - hold_to
      puts [format "%-11s %-6s %10s %12s %10s %12s  %s, %s" $mode $corner $setup $setup_tns $hold $hold_tns $setup_to $hold_to]
    }
    puts "(ps)"
    puts ""
    puts [format "%-11s %-6s %-9s %10s %10s" mode corner "paths in" setup hold]
    foreach row $within {
      puts [format "%-11s %-6s %-9s %10s %10s" {*}$row]
    }
    puts "(ps, paths from and to registers of one slice copy)"
    puts ""
    puts [format "%-11s %-6s %-8s %-6s %6s %10s %10s %10s  %s" mode corner "pins" check count flat views "views-flat" "at"]
    foreach row $compared {
      puts [format "%-11s %-6s %-8s %-6s %6s %10s %10s %10s  %s" {*}$row]
    }
    puts "(ps, the worst boundary slack of the slice pins that both read, and the most that the views read above flat)"
  }
  sample_path {
    puts [format "%-11s %-6s %-6s %12s %12s %12s %12s" mode corner slice "hop 1 setup" "hop 1 hold" "hop 2 setup" "hop 2 hold"]
    foreach row $rows {
      puts [format "%-11s %-6s %-6s %12s %12s %12s %12s" {*}$row]
    }
    puts "(ps, hop 1 from the slice register to the channel register, hop 2 from there to the input register)"
  }
  clock_tree_check {
    foreach block $blocks {
      puts [join $block "\n"]
      puts ""
    }
  }
}
set items [expr {[llength $sessions] + ($check eq "flat_timing" ? [llength $sessions] / 2 : 0)}]
puts "$check: [expr {$items - $failures}] passed, $failures failed"
exit [expr {$failures > 0}]
