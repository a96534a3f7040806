lassign $argv flat_file view_file
set limit 5.0
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# boundary tables of one mode and corner, flat and on the views
proc read_boundary {file level} {
  if {![file readable $file]} {
    fail "boundary slack $file is missing"
    return {}
  }
  set channel [open $file]
  set lines [split [string trimright [read $channel] "\n"] "\n"]
  close $channel
  set rows [dict create]
  foreach line $lines {
    set fields [split $line \t]
    lassign $fields found mode corner class check pin slack
    if {[llength $fields] != 7 || $found ne $level || $class ni {inputs outputs} || $check ni {setup hold} ||
        !($slack eq "-" || [string is double -strict $slack])} {
      fail "$file: unread line '$line'"
      continue
    }
    dict set rows [list $class $check $pin] $slack
    set ::session($level) [list $mode $corner]
  }
  if {![dict size $rows]} {
    fail "$file holds no boundary slack"
  }
  return $rows
}

set flat [read_boundary $flat_file flat]
set view [read_boundary $view_file top]
if {[info exists session(flat)] && [info exists session(top)] && $session(flat) ne $session(top)} {
  fail "the flat run is of $session(flat), the run on the views of $session(top)"
}
lassign [expr {[info exists session(flat)] ? $session(flat) : {- -}}] mode corner

# the view may read a path worse than flat, never better by more than the limit
foreach class {inputs outputs} {
  foreach check {setup hold} {
    set count 0
    set untimed {}
    set worst_flat ""
    set worst_view ""
    set gap ""
    set gap_pin -
    dict for {key flat_slack} $flat {
      lassign $key row_class row_check pin
      if {$row_class ne $class || $row_check ne $check || $flat_slack eq "-"} {
        continue
      }
      if {![dict exists $view $key] || [dict get $view $key] eq "-"} {
        lappend untimed $pin
        continue
      }
      set view_slack [dict get $view $key]
      incr count
      if {$worst_flat eq "" || $flat_slack < $worst_flat} {
        set worst_flat $flat_slack
      }
      if {$worst_view eq "" || $view_slack < $worst_view} {
        set worst_view $view_slack
      }
      if {$gap eq "" || $view_slack - $flat_slack > $gap} {
        set gap [expr {$view_slack - $flat_slack}]
        set gap_pin $pin
      }
    }
    if {[llength $untimed]} {
      fail "$mode $corner $class $check: [llength $untimed] slice pins timed flat but not on the views, first [lindex $untimed 0]"
    }
    if {$count == 0} {
      fail "$mode $corner $class $check: no slice pin timed both flat and on the views"
      puts [join [list COMPARE $mode $corner $class $check 0 - - - -] \t]
      continue
    }
    set gap [format %.1f $gap]
    if {$gap > $limit} {
      fail "$mode $corner $class $check: the views read $gap ps more slack than flat at $gap_pin, over the limit of $limit ps"
    }
    puts [join [list COMPARE $mode $corner $class $check $count $worst_flat $worst_view $gap $gap_pin] \t]
  }
}

if {$failures} {
  exit 1
}
puts "views against flat $mode $corner: pass"
