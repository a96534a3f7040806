source [file join [file dirname [info script]] .. common scan_swap.tcl]

# The swap destroys and recreates every flop, which leaves the exceptions
# of the SDC pointing at instances that are gone, and write_sdc would then
# write them with empty -from and -to lists. The constraints are read again
# by name onto the new flops.
sta::clear_sta
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
