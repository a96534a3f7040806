set block [ord::get_db_block]
set db [ord::get_db]

set enable_port scan_en
if {[env_var_exists_and_non_empty SCAN_ENABLE_PORT]} {
  set enable_port $::env(SCAN_ENABLE_PORT)
}
set enable_term [$block findBTerm $enable_port]
if {$enable_term eq "NULL" || [$enable_term getNet] eq "NULL"} {
  utl::error FLW 901 "scan swap: no net on port $enable_port"
}
set enable_net [$enable_term getNet]

# flops named in SCAN_SKIP_INSTANCES (glob patterns) stay out of scan
set skip_patterns [env_var_or_empty SCAN_SKIP_INSTANCES]

# scan twins
# every plain flop becomes the scan flop of the same edge, drive and Vt.
# both have only QN, so the polarity is kept. odb can't swap masters with
# more pins, so each flop is made again under its own name. SI stays open
# until the chains are stitched after global placement, and clock gates
# whose test pin is tied get the scan enable.
set swapped 0
set skipped 0
set gates 0
set no_twin {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set name [$inst getName]

  if {[regexp {^ICGx} $master_name]} {
    set test_pin [$inst findITerm SE]
    set test_net [$test_pin getNet]
    set tied 1
    if {$test_net ne "NULL"} {
      foreach iterm [$test_net getITerms] {
        if {[$iterm isOutputSignal] && ![string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
          set tied 0
        }
      }
      if {[llength [$test_net getBTerms]] > 0} {
        set tied 0
      }
    }
    if {$tied} {
      $test_pin disconnect
      if {$test_net ne "NULL" && [llength [$test_net getITerms]] == 1} {
        set tie [[lindex [$test_net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $test_net
      }
      $test_pin connect $enable_net
      incr gates
    }
    continue
  }

  if {![regexp {^(DFF|DHL|DLL)} $master_name]} {
    continue
  }
  set leave 0
  foreach pattern $skip_patterns {
    if {[string match $pattern $name]} {
      set leave 1
    }
  }
  if {$leave} {
    incr skipped
    continue
  }
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> edge drive vt]} {
    lappend no_twin "$name ($master_name)"
    continue
  }

  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_${vt}]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $enable_net
  incr swapped
}

if {[llength $no_twin] > 0} {
  utl::error FLW 902 "scan swap: [llength $no_twin] flops have no scan twin: [lrange $no_twin 0 19]"
}
utl::info FLW 903 "scan swap: $swapped flops swapped, $skipped left out, $gates clock gates on $enable_port"
