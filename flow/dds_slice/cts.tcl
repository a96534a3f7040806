# the tree runs on M5, which has 19 ohm/um against the platform's
# estimate of 51 for clock wires
set_wire_rc -clock -layer M5

# SRAM clock gates
# the tree builder would put the gates in front of the SRAMs on a macro
# tree of their own and balance it coarsely against the registers, so
# they are taken off core_clk here and tapped from the register tree once
# it is built.
set block [ord::get_db_block]
set clock_net [[$block findBTerm core_clk] getNet]
set gates 0
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  set drives_sram 0
  foreach load [$gated_net getITerms] {
    if {[[[$load getInst] getMaster] isBlock]} {
      set drives_sram 1
    }
  }
  if {!$drives_sram} {
    continue
  }
  $iterm disconnect
  incr gates
}
if {$gates == 0} {
  utl::error FLW 951 "clock tree: no SRAM clock gate on core_clk"
}
utl::info FLW 952 "clock tree: $gates SRAM clock gates taken off core_clk"
