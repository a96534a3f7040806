# OpenSTA passes no rising edge through an ICG whose SE or ENA is held at
# 1, so the pins behind it go untimed where sign-off times them. SE is set
# to 0 on each such gate instead, and a gate with ENA held at 1 is an error.
proc open_held_clock_gates {} {
  set opened 0
  foreach cell [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"] {
    set name [get_full_name $cell]
    foreach port {SE ENA CLK GCLK} {
      if {[get_pins -quiet $name/$port] eq ""} {
        error "clock gate $name ([get_property $cell ref_name]) has no pin $port"
      }
    }
    if {[sta::pin_sim_logic_value [get_pins $name/ENA]] eq "1"} {
      error "clock gate $name: ENA is held at 1, which OpenSTA times as a closed gate"
    }
    if {[sta::pin_sim_logic_value [get_pins $name/SE]] eq "1"} {
      set_case_analysis 0 [get_pins $name/SE]
      incr opened
    }
  }
  return $opened
}
