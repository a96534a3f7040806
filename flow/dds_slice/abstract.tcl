set view $::env(ABSTRACT_VIEW)
set directory $::env(ABSTRACT_DIR)

# one corner a session, so that every view keeps its own clock to output
switch $view {
  slow {
    set libs $::env(SLOW_LIB_FILES)
  }
  fast {
    set libs $::env(FAST_LIB_FILES)
  }
  typical - lef {
    set libs [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]
  }
  default {
    error "abstract.tcl: unknown view $view"
  }
}
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(ABSTRACT_DB)

# a routed slice is timed on its extracted parasitics and its built tree
set routed [expr {$::env(ABSTRACT_SPEF) ne ""}]
if {$routed} {
  read_spef $::env(ABSTRACT_SPEF)
  set ::clock_tree_built 1
}

# the SDC is read without a driving cell, which would add the driver into
# every arc, and in flow mode, so that the scan and BIST pins keep theirs
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $directory/dds_slice.lef
} else {
  set ::env(SDC_MODE) flow
  set ::env(SDC_ABSTRACT) 1
  read_sdc $::env(SDC_FILE)
  if {!$routed} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
  }
  write_timing_model -library_name dds_slice_$view -cell_name dds_slice $directory/dds_slice_$view.lib
}
