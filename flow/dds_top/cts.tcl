# the tree runs on M5, which has 19 ohm/um against the platform's
# estimate of 51 for clock wires
set_wire_rc -clock -layer M5
