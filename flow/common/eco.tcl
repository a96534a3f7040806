# both corners, with the routed database's own extracted parasitics
set corners {slow fast}
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
set block [ord::get_db_block]
set spef $::env(RESULTS_DIR)/5_4_eco_before.spef

proc load_parasitics {spef corners} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

# the constraints are read between two loads of the parasitics, because
# the port budgets need clock latencies and the output loads need
# parasitics made after them
set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
load_parasitics $spef $corners
read_sdc $::env(CLOCK_TREE_SDC)
load_parasitics $spef $corners

proc violations {label} {
  utl::info FLW 980 [format "eco %s: setup WNS %.1f ps, hold WNS %.1f ps (slow), %.1f ps (fast)" $label \
    [sta::worst_slack -max] [sta::worst_slack -corner slow -min] [sta::worst_slack -corner fast -min]]
  report_check_types -max_slew -max_capacitance -violators
}
violations before

# cells before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# repair
# slew and capacitance first, to the flow's margins, then hold at both
# corners with a margin that covers the difference between the flow's
# own extraction and sign-off's
remove_fillers
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -hold -setup_margin 0 -hold_margin $::env(ECO_HOLD_MARGIN) -repair_tns 100
detailed_placement
check_placement -verbose

# every net of a new, moved or resized cell is routed again
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 981 "eco: $changed cells new, moved or resized, [dict size $touched] nets routed again"
global_route -end_incremental

set route_args [list -droute_end_iter 64 -verbose 1 -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt]
if {[info exists ::env(OR_SEED)]} {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/5_route.odb

# figures after the repair
file delete $spef
set spef $::env(RESULTS_DIR)/5_4_eco_after.spef
load_parasitics $spef $corners
violations after
file delete $spef
