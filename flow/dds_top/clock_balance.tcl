# Slice clock balance on the routed database
# The tree stage balances the slice pins on placement estimates, which on
# the extraction put the trunk's upper arm later and the lower channel's
# slices earlier than they are (run closing-10). Here the delay buffers in
# front of each slice pin take the Vt that brings the slice closest to the
# top's port registers and to the top registers on its edge, at SS and FF
# on the extracted parasitics. The swaps keep every cell's footprint, so
# no wire changes. One session measures one corner, since with several
# corners loaded the latencies mix them, and a last session applies.
set step $::env(BALANCE_STEP)
set input $::env(RESULTS_DIR)/$::env(BALANCE_INPUT)
set output $::env(RESULTS_DIR)/$::env(BALANCE_OUTPUT)
set stem [file rootname $output]
set spef ${stem}_input.spef
set report $::env(REPORTS_DIR)/[file tail $stem].rpt
set slices {u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7}
set vts {R L SL}

# slice insertion
# The slice's views give the mean arrival at its registers with the late
# derate and at the view's own pin slew. The flat clock check of run
# closing-10 put the registers of all eight copies within 0.2 ps of this
# estimate, with the view's mean taken without the derate and 0.18 ps (SS)
# or 0.12 ps (FF) more for each ps of pin slew over 22.5 ps.
set slew_slope [dict create slow 0.18 fast 0.12]
set view_slew 22.5
proc slice_insertion {corner slew} {
  set variable [dict get {slow SLICE_INSERTION fast SLICE_INSERTION_FAST} $corner]
  set channel [open $::env($variable)]
  set text [read $channel]
  close $channel
  if {![regexp {mean_ps ([0-9.]+)} $text -> mean]} {
    utl::error FLW 790 "clock balance: no mean_ps in $::env($variable)"
  }
  expr {$mean / 1.05 + [dict get $::slew_slope $corner] * ($slew - $::view_slew)}
}

# measure
# Every Vt choice of the chain's last three buffers is tried on the timer
# and read back at the slice pin, with the worst hold and setup slack of
# the paths that leave or enter the slice.
proc latency {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

proc mean_latency {cells} {
  set sum 0.0
  set count 0
  foreach cell $cells {
    foreach pin [get_pins -of_objects [get_cells $cell]] {
      if {[get_property $pin is_register_clock] && "core_clk" in [lmap clock [get_property $pin clocks] { get_full_name $clock }]} {
        set sum [expr {$sum + [latency $pin]}]
        incr count
      }
    }
  }
  if {$count == 0} {
    utl::error FLW 791 "clock balance: no register clock pin on core_clk among [llength $cells] cells"
  }
  expr {$sum / $count}
}

proc top_register {pin} {
  if {[get_property $pin is_port]} {
    return ""
  }
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] eq "dds_slice"} {
    return ""
  }
  get_full_name $cell
}

# the buffers that drive only this slice pin, nearest the pin first
proc slice_chain {block slice} {
  set chain {}
  set net [[[$block findInst $slice] findITerm core_clk] getNet]
  while {[llength $chain] < 3} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [$net getITerms]] != 2} {
      break
    }
    set inst [$driver getInst]
    if {![regexp {^BUFx\d+f?_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName]]} {
      break
    }
    lappend chain [$inst getName]
    set net [[$inst findITerm A] getNet]
  }
  return $chain
}

proc slice_slacks {slice} {
  set inputs [lmap pin [get_pins -of_objects [get_cells $slice] -filter "direction == input"] {
    expr {[get_property $pin lib_pin_name] eq "core_clk" ? [continue] : $pin}
  }]
  set slacks {}
  foreach {side pins} [list from [get_pins $slice/core_clk] to $inputs] {
    foreach {check kind} {hold min setup max} {
      set path [lindex [find_timing_paths -path_delay $kind -$side $pins -group_path_count 1] 0]
      dict set slacks ${side}_$check [expr {$path eq "" ? 1e6 : [get_property $path slack]}]
    }
  }
  return $slacks
}

if {$step eq "measure"} {
  set corner $::env(BALANCE_CORNER)
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
  }
  read_db $input
  set block [ord::get_db_block]
  if {![file exists $spef]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  set ::clock_tree_built 1
  read_spef $spef
  set ::env(SDC_MODE) func
  read_sdc $::env(CLOCK_TREE_SDC)
  read_spef $spef

  # the top's port registers, with the scan inputs left out
  set data_inputs [lmap port [all_inputs] { expr {[get_full_name $port] in {core_clk fabric_clk test_clk} ? [continue] : $port}}]
  set port_registers {}
  foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] {
    if {[get_property $pin lib_pin_name] ne "SI"} {
      lappend port_registers [top_register $pin]
    }
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    lappend port_registers [top_register $pin]
  }
  set port_registers [lsearch -all -inline -not [lsort -unique $port_registers] {}]
  set figures [dict create corner $corner port [mean_latency $port_registers]]

  foreach slice $slices {
    set inputs [get_pins -of_objects [get_cells $slice] -filter "direction == input"]
    set outputs [get_pins -of_objects [get_cells $slice] -filter "direction == output"]
    set edge {}
    foreach pin [concat [get_fanin -to $inputs -startpoints_only -flat] [get_fanout -from $outputs -endpoints_only -flat]] {
      lappend edge [top_register $pin]
    }
    dict set figures $slice edge [mean_latency [lsearch -all -inline -not [lsort -unique $edge] {}]]

    set chain [slice_chain $block $slice]
    set originals [lmap buffer $chain { [[$block findInst $buffer] getMaster] getName }]
    set choices {{}}
    foreach buffer $chain {
      set longer {}
      foreach choice $choices {
        foreach vt $::vts {
          lappend longer [concat $choice $vt]
        }
      }
      set choices $longer
    }
    set pin [get_pins $slice/core_clk]
    foreach choice $choices {
      set masters {}
      foreach buffer $chain original $originals vt $choice {
        regsub {_(R|L|SL)$} $original _$vt master
        replace_cell $buffer $master
        lappend masters $master
      }
      dict set figures $slice choices $masters [dict merge [dict create latency [latency $pin] \
        slew [get_property $pin slew_max_rise]] [slice_slacks $slice]]
    }
    foreach buffer $chain original $originals {
      replace_cell $buffer $original
    }
    dict set figures $slice chain $chain
    dict set figures $slice original $originals
    utl::info FLW 792 [format "clock balance: %s at %s, chain %s, %d choices" $slice $corner \
      [expr {$chain eq {} ? "none" : $chain}] [llength $choices]]
  }
  set channel [open ${stem}_$corner.dict w]
  puts $channel $figures
  close $channel
  exit
}

if {$step ne "apply"} {
  utl::error FLW 793 "clock balance: unknown step $step"
}

# choose
# A choice's error is the larger distance of the slice's estimated
# register mean from the port registers' mean and from its edge
# registers' mean, at either corner. No choice may take a slack of the
# slice's own paths below the margin, nor the slice pin more than 1 ps
# later at SS, where the flat insertion is closest to its limit. The
# present Vt stays unless another choice is 0.5 ps better.
set margin $::env(BALANCE_SLACK_MARGIN)
foreach corner {slow fast} {
  set channel [open ${stem}_$corner.dict]
  set measured($corner) [read $channel]
  close $channel
}
proc estimate {corner slice masters} {
  set figures [dict get $::measured($corner) $slice choices $masters]
  set registers [expr {[dict get $figures latency] + [slice_insertion $corner [dict get $figures slew]]}]
  list [expr {$registers - [dict get $::measured($corner) port]}] \
    [expr {$registers - [dict get $::measured($corner) $slice edge]}]
}
proc choice_error {slice masters} {
  set error 0.0
  foreach corner {slow fast} {
    foreach distance [estimate $corner $slice $masters] {
      set error [expr {max($error, abs($distance))}]
    }
  }
  return $error
}

read_db $input
set block [ord::get_db_block]
set lines {}
set swapped 0
foreach slice $slices {
  set original [dict get $measured(slow) $slice original]
  set chosen $original
  set best [choice_error $slice $original]
  set start $best
  set start_latency [dict get $measured(slow) $slice choices $original latency]
  foreach masters [dict keys [dict get $measured(slow) $slice choices]] {
    set allowed [expr {[dict get $measured(slow) $slice choices $masters latency] <= $start_latency + 1.0}]
    foreach corner {slow fast} {
      dict for {name slack} [dict remove [dict get $measured($corner) $slice choices $masters] latency slew] {
        set before [dict get $measured($corner) $slice choices $original $name]
        if {$slack < min($margin, $before)} {
          set allowed 0
        }
      }
    }
    set error [choice_error $slice $masters]
    if {$allowed && $error < $best - 0.5} {
      set chosen $masters
      set best $error
    }
  }
  foreach buffer [dict get $measured(slow) $slice chain] master $chosen before $original {
    if {$master ne $before} {
      [$block findInst $buffer] swapMaster [[ord::get_db] findMaster $master]
      incr swapped
    }
  }
  lassign [estimate slow $slice $original] port_slow edge_slow
  lassign [estimate fast $slice $original] port_fast edge_fast
  lassign [estimate slow $slice $chosen] new_port_slow new_edge_slow
  lassign [estimate fast $slice $chosen] new_port_fast new_edge_fast
  lappend lines [format "  %-9s %-62s %6.1f %6.1f %6.1f %6.1f  -> %6.1f %6.1f %6.1f %6.1f  %s" $slice \
    [expr {$original eq {} ? "no chain" : $original}] $port_slow $port_fast $edge_slow $edge_fast \
    $new_port_slow $new_port_fast $new_edge_slow $new_edge_fast [expr {$chosen eq $original ? "kept" : $chosen}]]
}
write_db $output

set channel [open $report w]
puts $channel "slice clock balance, estimated register mean less the port registers' and the edge registers' mean (ps)"
puts $channel [format "  %-9s %-62s %6s %6s %6s %6s     %6s %6s %6s %6s" slice "chain" "port" "" "edge" "" "port" "" "edge" ""]
puts $channel [format "  %-9s %-62s %6s %6s %6s %6s     %6s %6s %6s %6s" "" "" SS FF SS FF SS FF SS FF]
puts $channel [join $lines "\n"]
puts $channel "  $swapped buffers swapped"
close $channel
utl::info FLW 794 "clock balance: $swapped buffers swapped, see $report"
