# setup ahead of hold
# The shared ECO script repairs slew, capacitance and hold. The top's
# routed database can also miss setup at SS by a few ps, so each hold
# repair that the script makes is preceded here by a setup repair on the
# same extracted parasitics, and the hold repair then sees the cells that
# the setup repair sized.
rename repair_timing repair_timing_alone
proc repair_timing {args} {
  if {"-hold" in $args && [sta::worst_slack -corner slow -max] < 0.0} {
    utl::info FLW 1010 [format "eco: setup WNS %.1f ps at SS, repaired ahead of hold" [sta::worst_slack -corner slow -max]]
    repair_timing_alone -setup -setup_margin $::env(ECO_SETUP_MARGIN) -max_buffer_percent $::env(ECO_MAX_BUFFER_PERCENT)
  }
  repair_timing_alone {*}$args
}
source [file join [file dirname [info script]] .. common eco.tcl]
