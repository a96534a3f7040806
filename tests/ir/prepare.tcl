# The flow's final report gives M8 and M9 their resistance. A database
# from an earlier stage gets it here, from a Liberty for the units and
# the flow's own layer_rc.tcl.
read_db $::env(IR_TEST_SOURCE)
read_liberty [lindex [glob /opt/orfs/flow/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_*.lib*] 0]
source [file join [file dirname [info script]] .. .. flow dds_top layer_rc.tcl]
write_db $::env(IR_TEST_DB)
