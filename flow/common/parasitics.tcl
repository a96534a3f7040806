# layer and via RC
# Every corner gets the same values, because the kit has one extraction
# rule set and sign-off reads one extraction at SS, TT and FF. These are
# the platform's correlation values. The extraction rules give M2 to M4
# less resistance (29.7, 31.3 and 18.0 ohm/um), and a fit of the routed
# top's extraction gives 3 to 16 percent less capacitance, but with both
# the global-route estimate read setup at SS 60.4 ps against sign-off's
# 16.5, since long data nets extract slower than any estimate of them.
set_layer_rc -layer M1 -resistance 7.04175e-02 -capacitance 1e-10
set_layer_rc -layer M2 -resistance 4.62311e-02 -capacitance 1.84542e-01
set_layer_rc -layer M3 -resistance 3.63251e-02 -capacitance 1.53955e-01
set_layer_rc -layer M4 -resistance 2.03083e-02 -capacitance 1.89434e-01
set_layer_rc -layer M5 -resistance 1.93005e-02 -capacitance 1.71593e-01
set_layer_rc -layer M6 -resistance 1.18619e-02 -capacitance 1.76146e-01
set_layer_rc -layer M7 -resistance 1.25311e-02 -capacitance 1.47030e-01

# cut resistance per via, as sign-off sets it before extraction
set_layer_rc -via V1 -resistance 1.72e-02
set_layer_rc -via V2 -resistance 1.72e-02
set_layer_rc -via V3 -resistance 1.72e-02
set_layer_rc -via V4 -resistance 1.18e-02
set_layer_rc -via V5 -resistance 1.18e-02
set_layer_rc -via V6 -resistance 8.20e-03
set_layer_rc -via V7 -resistance 8.20e-03
set_layer_rc -via V8 -resistance 6.30e-03

# wires before global routing
# signal wires keep the platform's mean, and clock wires take M5's values,
# on which the tree is built
set_wire_rc -signal -resistance 3.23151e-02 -capacitance 1.73323e-01
set_wire_rc -clock -layer M5

# clock nets from an extraction
# No estimate sees a clock net's neighbours. In the routed top the tree's
# root nets, which carry the tree builder's double spacing, and the nets
# that feed the slices extract at 0.55 to 0.7 of the estimated
# capacitance, while the long nets beside the slice data buses in the
# formatter extract with all their coupling at the far node and arrive up
# to 10 ps later than estimated. Where CLOCK_SPEF names an extraction of
# the same tree, every clock net is therefore annotated from it after each
# estimate, once the tree builder's buffers stand in the design. The data
# nets keep the estimate.
set tree_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    incr tree_cells
  }
}
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne "" && $tree_cells == 0} {
  utl::info FLW 986 "clock parasitics: no clock tree yet, so the clock nets are estimated"
}
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne "" && $tree_cells > 0} {
  set clock_spef $::env(CLOCK_SPEF)
  if {![file readable $clock_spef]} {
    utl::error FLW 980 "clock parasitics: $clock_spef is missing"
  }
  if {![info exists ::env(OBJECTS_DIR)]} {
    utl::error FLW 987 "clock parasitics: OBJECTS_DIR, where the merged parasitics are written, is not set"
  }
  set block [ord::get_db_block]

  # the tree's nets and their pins, as the extraction must name them
  set clock_pins {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [string map {\\ {}} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [string map {\\ {}} [$bterm getName]]
    }
    dict set clock_pins [string map {\\ {}} [$net getName]] [lsort $pins]
  }
  if {[dict size $clock_pins] == 0} {
    utl::error FLW 981 "clock parasitics: the design has no clock net"
  }

  # the clock nets' sections of the extraction, with every name written
  # out and the values in the estimate's units (fF and kilohm)
  set input [open $clock_spef]
  set names {}
  set sections {}
  set found {}
  set keep 0
  set capacitance_scale ""
  set resistance_scale ""
  unset -nocomplain net_name
  while {[gets $input line] >= 0} {
    if {[regexp {^\*C_UNIT 1 (PF|FF)$} $line -> unit]} {
      set capacitance_scale [dict get {PF 1000.0 FF 1.0} $unit]
    } elseif {[regexp {^\*R_UNIT 1 (OHM|KOHM)$} $line -> unit]} {
      set resistance_scale [dict get {OHM 0.001 KOHM 1.0} $unit]
    } elseif {[regexp {^\*(\d+) (\S+)$} $line -> index name] && ![info exists net_name]} {
      dict set names $index $name
    } elseif {[regexp {^\*D_NET (\S+) (\S+)$} $line -> net total]} {
      if {$capacitance_scale eq "" || $resistance_scale eq ""} {
        utl::error FLW 985 "clock parasitics: $clock_spef gives no units ahead of its nets"
      }
      if {[regexp {^\*(\d+)$} $net -> index] && [dict exists $names $index]} {
        set net [dict get $names $index]
      }
      set net_name [string map {\\ {}} $net]
      set keep [dict exists $clock_pins $net_name]
      if {$keep} {
        set section [list "*D_NET $net [expr {$total * $capacitance_scale}]"]
        set pins {}
        set part ""
      }
    } elseif {$keep} {
      # every *index token is a name from the map
      set words {}
      foreach word [regexp -all -inline {\S+} $line] {
        if {[regexp {^\*(\d+)(:.*)?$} $word -> index term] && [dict exists $names $index]} {
          set word [dict get $names $index]$term
        }
        lappend words $word
      }
      if {$line eq "*END"} {
        if {[lsort $pins] ne [dict get $clock_pins $net_name]} {
          utl::error FLW 982 "clock parasitics: $net_name has other pins in $clock_spef than in the design"
        }
        lappend section $line ""
        append sections [join $section "\n"]
        lappend found $net_name
        set keep 0
        continue
      }
      if {[regexp {^\*(CONN|CAP|RES)$} $line -> part]} {
        lappend section $line
        continue
      }
      if {$part eq "CONN" && [regexp {^\*[IP]$} [lindex $words 0]]} {
        lappend pins [string map {\\ {} : /} [lindex $words 1]]
      } elseif {$part eq "CAP" && [llength $words] >= 3} {
        lset words end [expr {[lindex $words end] * $capacitance_scale}]
      } elseif {$part eq "RES" && [llength $words] == 4} {
        lset words end [expr {[lindex $words end] * $resistance_scale}]
      }
      lappend section [join $words " "]
    }
  }
  close $input
  foreach net [dict keys $clock_pins] {
    if {$net ni $found} {
      utl::error FLW 983 "clock parasitics: $net is not in $clock_spef, which then holds another tree"
    }
  }
  utl::info FLW 984 "clock parasitics: [llength $found] clock nets from $clock_spef"

  # Every estimate is written out, its clock nets are replaced by the
  # extraction's, and the whole is read back at each corner. Reading a
  # SPEF drops whatever the estimate had put on the nets that it lacks, so
  # the data nets must stand in the same file.
  set ::clock_sections $sections
  set ::clock_net_names [dict keys $clock_pins]
  set ::estimated_spef [file join $::env(OBJECTS_DIR) estimated.spef]
  set ::merged_spef [file join $::env(OBJECTS_DIR) estimated_clock_extracted.spef]
  if {[info commands ::estimate_parasitics_alone] eq ""} {
    rename ::estimate_parasitics ::estimate_parasitics_alone
    proc ::estimate_parasitics {args} {
      ::estimate_parasitics_alone {*}$args -spef_file $::estimated_spef
      # the estimate writes one file for each corner, named after it
      foreach corner [sta::scenes] {
        set estimated [file rootname $::estimated_spef]_$corner.spef
        set merged [file rootname $::merged_spef]_$corner.spef
        set input [open $estimated]
        set output [open $merged w]
        set keep 1
        while {[gets $input line] >= 0} {
          if {[regexp {^\*D_NET (\S+) } $line -> net]} {
            set keep [expr {[string map {\\ {}} $net] ni $::clock_net_names}]
          }
          if {$keep} {
            puts $output $line
          }
          if {$line eq "*END"} {
            set keep 1
          }
        }
        puts -nonewline $output $::clock_sections
        close $input
        close $output
        read_spef -corner $corner $merged
      }
    }
  }
}
