source [file join [file dirname [info script]] held_clock_gates.tcl]

set flat_failures {}

proc flat_fail {message} {
  puts "FAIL $message"
  lappend ::flat_failures $message
}

proc flat_stop {message} {
  puts "FAIL $message"
  exit 1
}

proc flat_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc flat_output {what args} {
  sta::redirect_string_begin
  set code [catch {uplevel #0 $args} message]
  set output [sta::redirect_string_end]
  if {$code} {
    flat_stop "$what: $message"
  }
  return $output
}

# a command whose output holds a warning or an error stops the run, so
# that a name that the netlist and the parasitics don't share is never
# passed over
proc flat_quiet {what args} {
  set output [flat_output $what {*}$args]
  set lines [lmap line [split $output "\n"] {
    expr {[regexp {^(\[?WARNING|\[?ERROR|Warning|Error)} $line] ? $line : [continue]}
  }]
  if {[llength $lines]} {
    flat_stop "$what: [llength $lines] warnings or errors, first: [lindex $lines 0]"
  }
  return $output
}

proc flat_ps {seconds} {
  format %.1f [sta::time_sta_ui $seconds]
}

# level, corner and mode
set flat_level [flat_setting TIMING_LEVEL flat]
set flat_corner [flat_setting TIMING_CORNER slow]
set flat_mode [flat_setting TIMING_MODE func]
if {$flat_level ni {flat slice top}} {
  flat_stop "TIMING_LEVEL is $flat_level, not flat, slice or top"
}
switch $flat_corner {
  slow { set kit_corner SS }
  fast { set kit_corner FF }
  default { flat_stop "TIMING_CORNER is $flat_corner, not slow or fast" }
}
set modes [expr {$flat_level eq "slice" ? {func mbist scan_shift} : {func func_swoff mbist scan_shift}}]
if {$flat_mode ni $modes} {
  flat_stop "TIMING_MODE is $flat_mode, not one of the modes of $flat_level: $modes"
}
puts "$flat_level timing, mode $flat_mode, corner $flat_corner"

# inputs
set flow_home [flat_setting FLOW_HOME /opt/orfs/flow]
set kit_libs $flow_home/platforms/asap7/lib/NLDM
set sram_views [flat_setting SRAM_VIEWS build/views]
set slice_views [flat_setting SLICE_VIEWS build/views/dds_slice]
set slice_run [flat_setting SLICE_RUN build/signoff/dds_slice]
set top_run [flat_setting TOP_RUN build/signoff/dds_top]
set slice_netlist [flat_setting SLICE_NETLIST $slice_run/layout/final.v]
set top_netlist [flat_setting TOP_NETLIST $top_run/layout/final.v]
set slice_spef [flat_setting SLICE_SPEF $slice_run/parasitics/$kit_corner.spef]
set top_spef [flat_setting TOP_SPEF $top_run/parasitics/$kit_corner.spef]
set slice_db [flat_setting SLICE_DB $slice_run/layout/final.odb]
set top_db [flat_setting TOP_DB $top_run/layout/final.odb]
set slice_sdc [flat_setting SLICE_SDC constraints/dds_slice.sdc]
set top_sdc [flat_setting TOP_SDC constraints/dds_top.sdc]
file mkdir $check_work/liberty

# the platform's WC and BC lists, in every Vt
set liberty_files {}
foreach vt {L R SL} {
  foreach name [list AO_${vt}VT_${kit_corner}_nldm_211120.lib.gz INVBUF_${vt}VT_${kit_corner}_nldm_220122.lib.gz \
      OA_${vt}VT_${kit_corner}_nldm_211120.lib.gz SEQ_${vt}VT_${kit_corner}_nldm_220123.lib \
      SIMPLE_${vt}VT_${kit_corner}_nldm_211120.lib.gz] {
    lappend liberty_files $kit_libs/asap7sc7p5t_$name
  }
}
# the SRAM views are typical only and stand at both corners
lappend liberty_files $sram_views/fakeram_256x64.lib $sram_views/fakeregfile_64x64.lib

switch $flat_level {
  flat {
    set design_files [list $slice_netlist $top_netlist]
    set spef_files [list $top_spef $slice_spef]
    set sdc $top_sdc
  }
  slice {
    set design_files [list $slice_db]
    set spef_files [list $slice_spef]
    set sdc $slice_sdc
  }
  top {
    lappend liberty_files $slice_views/dds_slice_$flat_corner.lib
    set design_files [list $top_db]
    set spef_files [list $top_spef]
    set sdc $top_sdc
  }
}
foreach file [concat $liberty_files $design_files [list $sdc]] {
  if {![file readable $file]} {
    flat_stop "$file is missing"
  }
}

# liberty
# The ICG's clock arc is conditioned on ENA and SE, and OpenSTA then passes
# no clock edge where case analysis holds either pin at 1, which leaves the
# gated registers untimed. The SEQ files are read from copies without it.
if {[info commands suppress_message] ne ""} {
  suppress_message STA 1212
} else {
  suppress_msg 1212
}
foreach file $liberty_files {
  if {[string match *_SEQ_* $file]} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set count [regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "" text]
    if {$count == 0} {
      flat_stop "$file: no ICG clock condition found to remove"
    }
    # written under a name of its own and renamed, since sessions run side by side
    set file $check_work/liberty/[file tail $file]
    set channel [open $file.[pid] w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $file.[pid] $file
  }
  flat_quiet "read_liberty [file tail $file]" read_liberty $file
}

# design
set slice_copies {}
if {$flat_level eq "flat"} {
  flat_quiet "read_verilog $slice_netlist" read_verilog $slice_netlist
  flat_quiet "read_verilog $top_netlist" read_verilog $top_netlist
  flat_quiet "link_design dds_top" link_design -no_black_boxes dds_top
  foreach index {0 1 2 3 4 5 6 7} {
    set copy [get_cells -quiet u_slice$index]
    if {[llength $copy] != 1 || [get_property $copy ref_name] ne "dds_slice"} {
      flat_stop "u_slice$index is not an instance of dds_slice in $top_netlist"
    }
    lappend slice_copies u_slice$index
  }
} else {
  flat_quiet "read_db [lindex $design_files 0]" read_db [lindex $design_files 0]
  set design_name [[ord::get_db_block] getName]
  if {$design_name ne "dds_$flat_level"} {
    flat_stop "[lindex $design_files 0] holds $design_name, not dds_$flat_level"
  }
}

# parasitics
# OpenSTA joins a net that crosses a slice edge only when the top's file
# is read before the slice's. The constraints' output loads are timed
# only once the nets are annotated again, so every file is read a second
# time after them, in the same order.
set spef_missing {}
foreach file $spef_files {
  if {![file readable $file]} {
    flat_fail "parasitics $file are missing"
    lappend spef_missing $file
  }
}

proc flat_parasitics {} {
  foreach file $::spef_files {
    if {$file in $::spef_missing} {
      continue
    }
    if {$::flat_level eq "flat" && $file eq $::slice_spef} {
      foreach copy $::slice_copies {
        flat_quiet "read_spef -path $copy $file" read_spef -path $copy $file
      }
    } else {
      flat_quiet "read_spef $file" read_spef $file
    }
  }
}
flat_parasitics

# constraints
set ::env(SDC_MODE) $flat_mode
set ::clock_tree_built 1
flat_quiet "read_sdc $sdc" read_sdc $sdc
set_propagated_clock [all_clocks]
if {[catch {open_held_clock_gates} opened]} {
  flat_stop $opened
}
puts "clock gates held open by a constant SE, timed with SE at 0: $opened"
if {$flat_level eq "flat"} {
  # The SRAM views are typical only, so their arcs carry 10 percent, as in
  # the slice's own constraints, which the flat run does not read.
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
}
flat_parasitics

# annotation
# A driver whose net has no load (an unread input, a dummy clock load) has
# nothing to annotate and is left out. A driver with some loads outside
# its parasitic network fails like one without any.
proc flat_loaded {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    flat_stop "report_parasitic_annotation names $name, which the netlist lacks"
  }
  set net [$pin net]
  if {$net eq "NULL" && [$pin term] ne "NULL"} {
    set net [[$pin term] net]
  }
  if {$net eq "NULL"} {
    return 0
  }
  expr {[llength [sta::net_load_pins $net]] > 0}
}

set annotation [flat_quiet report_parasitic_annotation report_parasitic_annotation -report_unannotated]
set section ""
set unannotated {}
set partial {}
set unloaded 0
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
    set section unannotated
    set unannotated_count $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
    set section partial
    set partial_count $count
  } elseif {[regexp {^ (\S+)$} $line -> name] && $section eq "unannotated"} {
    if {[flat_loaded $name]} {
      lappend unannotated $name
    } else {
      incr unloaded
    }
  } elseif {[regexp {^ (\S+)$} $line -> name] && $section eq "partial"} {
    lappend partial $name
  } elseif {![regexp {^  \S+$} $line] && [string trim $line] ne ""} {
    flat_stop "report_parasitic_annotation: unread line '$line'"
  }
}
if {![info exists unannotated_count] || ![info exists partial_count] ||
    $unannotated_count != [llength $unannotated] + $unloaded || $partial_count != [llength $partial]} {
  flat_stop "report_parasitic_annotation: the counts and the lists disagree"
}
if {[llength $unannotated] || [llength $partial]} {
  flat_fail "parasitics: [llength $unannotated] loaded drivers unannotated, [llength $partial] partially, first [lindex [concat $unannotated $partial] 0]"
} else {
  puts "parasitics: every loaded driver annotated, $unloaded drivers without a load left out"
}
