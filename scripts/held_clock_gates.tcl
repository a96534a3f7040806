# Integrated clock gates held open by a constant.
#
# OpenSTA passes no rising clock edge through an ICG cell whose SE or ENA
# input is held at 1 by case analysis, so the registers and SRAM clock
# pins behind it keep their clock but are timed by no path, while the
# sign-off command times them through the open gate. In scan_shift the
# scan enable holds SE at 1 on every SRAM clock gate of the slice, and the
# SRAM write and read paths then drop out of OpenSTA's hold figures.
#
# open_held_clock_gates sets case analysis 0 on the SE pin of every such
# gate whose ENA is not held, which times the gate's clock arc as the open
# gate's. A gate whose ENA is held at 1 cannot be opened so, and is an
# error. Returns the number of gates opened.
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
