set view $::env(ABSTRACT_VIEW)
set directory $::env(ABSTRACT_DIR)
switch $view {
  slow {
    set libs $::env(SLOW_LIB_FILES)
  }
  fast {
    set libs $::env(FAST_LIB_FILES)
  }
  default {
    error "clock_insertion.tcl: unknown corner $view"
  }
}
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(ABSTRACT_DB)

# a routed slice is timed on its extracted parasitics and its built tree
if {$::env(ABSTRACT_SPEF) ne ""} {
  read_spef $::env(ABSTRACT_SPEF)
  set ::clock_tree_built 1
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}
set ::env(SDC_MODE) func
set ::env(SDC_ABSTRACT) 1
read_sdc $::env(SDC_FILE)

# the abstract's constraints leave the derates to the top, which derates
# the slice's tree as its own in flat timing, so the late derate is set here
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# arrival at the registers' and the SRAMs' clock pins from core_clk
# the top balances its tree to the registers' mean, which the view's
# minimum and maximum clock tree paths do not give
set count 0
set sum 0.0
set earliest ""
set latest ""
foreach pin [all_registers -clock core_clk -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  set sum [expr {$sum + $arrival}]
  incr count
  if {$earliest eq "" || $arrival < $earliest} {
    set earliest $arrival
  }
  if {$latest eq "" || $arrival > $latest} {
    set latest $arrival
  }
}
if {$count == 0} {
  error "clock_insertion.tcl: no register on core_clk"
}
set out [open $directory/dds_slice_insertion_$view.txt w]
puts $out [format "clock_pins %d\nmean_ps %.1f\nearliest_ps %.1f\nlatest_ps %.1f" $count [expr {$sum / $count}] $earliest $latest]
close $out
