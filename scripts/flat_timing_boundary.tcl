if {$flat_level eq "top"} {
  foreach index {0 1 2 3 4 5 6 7} {
    set copy [get_cells -quiet u_slice$index]
    if {[llength $copy] != 1 || [get_property $copy ref_name] ne "dds_slice"} {
      flat_stop "u_slice$index is not an instance of dds_slice in $top_db"
    }
    lappend slice_copies u_slice$index
  }
}

# Paths from and to the top's ports count from the port budgets, whose
# reference register is not the same flat and at the top, so they are left
# out here. Every other boundary path runs between registers.
set_false_path -from [all_inputs -no_clocks]
set_false_path -to [all_outputs]

# The timer's slack at a pin takes the reconvergence credit of the worst
# path at the endpoint, which another path through the pin need not share,
# so the credit is left out here, flat and on the views alike. Both share
# the same top tree up to the slice pins, so their credit is the same.
set sta_crpr_enabled 0

# boundary slack of every slice pin
# At the top a slice input's slack is read at the view's pin and an
# output's at the top cells that it drives. Flat, an input's slack is read
# at the cells that it drives inside its own copy, and an output's at the
# same top cells.
proc boundary_slack {pin side} {
  set name [get_full_name $pin]
  regexp {^(u_slice\d)/} $name -> copy
  set net [[sta::find_pin $name] net]
  if {[get_property $pin direction] eq "input" && $::flat_level eq "top"} {
    set loads [list $pin]
  } elseif {[get_property $pin direction] eq "input"} {
    set loads [lmap load [sta::net_load_pins $net] {
      expr {[string match $copy/* [get_full_name $load]] ? $load : [continue]}
    }]
  } else {
    set loads [lmap load [sta::net_load_pins $net] {
      expr {[regexp {^u_slice\d/} [get_full_name $load]] ? [continue] : $load}
    }]
  }
  set worst -
  foreach load $loads {
    set slack [get_property $load slack_$side]
    if {[string is double -strict $slack] && abs($slack) < 1e9 && ($worst eq "-" || $slack < $worst)} {
      set worst $slack
    }
  }
  expr {$worst eq "-" ? "-" : [format %.1f $worst]}
}

set boundary_table $check_work/boundary_${flat_level}_${flat_mode}_${flat_corner}.tsv
set channel [open $boundary_table w]
set boundary_pins 0
foreach copy $slice_copies {
  foreach pin [get_pins $copy/*] {
    set direction [get_property $pin direction]
    if {$direction ni {input output} || [get_full_name $pin] eq "$copy/core_clk" ||
        [[sta::find_pin [get_full_name $pin]] net] eq "NULL"} {
      continue
    }
    incr boundary_pins
    set class [expr {$direction eq "input" ? "inputs" : "outputs"}]
    foreach {check side} {setup max hold min} {
      puts $channel [join [list $flat_level $flat_mode $flat_corner $class $check [get_full_name $pin] [boundary_slack $pin $side]] \t]
    }
  }
}
close $channel
if {$boundary_pins == 0} {
  flat_fail "$flat_mode $flat_corner: no slice pin on a net found"
}
puts "boundary: $boundary_pins slice pins, slack in $boundary_table"
