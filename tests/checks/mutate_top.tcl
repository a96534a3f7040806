read_db $::env(TOP_DB)
set block [ord::get_db_block]

# the channel registers in name order
proc channel_registers {} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match u_formatter.channel_data* [$inst getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  if {![llength $found]} {
    error "no channel register in $::env(TOP_DB)"
  }
  lmap entry [lsort -index 0 $found] { lindex $entry 1 }
}

proc output_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      return [$term getNet]
    }
  }
  error "[$inst getName] drives no net"
}

# the loads of a net but for scan inputs, which keep the chain in place
proc data_loads {net} {
  lmap term [$net getITerms] {
    expr {[$term isInputSignal] && [[$term getMTerm] getName] ne "SI" ? $term : [continue]}
  }
}

switch $::env(MUTATION) {
  bypassed {
    # the channel register's loads are moved onto its data input
    set register [lindex [channel_registers] 0]
    set data [[$register findITerm D] getNet]
    set output [output_net $register]
    foreach term [$output getITerms] {
      if {[$term getInst] ne $register} {
        $term disconnect
        $term connect $data
      }
    }
    puts "bypassed [$register getName]"
    odb::dbInst_destroy $register
  }
  doubled {
    # a second register of the same kind between the channel register and its loads
    set register [lindex [channel_registers] end]
    set output [output_net $register]
    set extra [odb::dbInst_create $block [$register getMaster] u_formatter.channel_extra_stage]
    set extra_output [odb::dbNet_create $block u_formatter.channel_extra_stage_q]
    foreach term [data_loads $output] {
      $term disconnect
      $term connect $extra_output
    }
    foreach pin {CLK SE SI} {
      set net [[$register findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$extra findITerm $pin] connect $net
      }
    }
    [$extra findITerm D] connect $output
    [$extra findITerm QN] connect $extra_output
    puts "doubled [$register getName]"
  }
  default {
    error "unknown mutation $::env(MUTATION)"
  }
}

# physical-only cells are left out, as in the final netlist
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach term [$master getMTerms] {
      incr signals [expr {[$term getSigType] ni {POWER GROUND}}]
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(MUTATED_NETLIST)
