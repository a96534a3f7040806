source [file join [file dirname [info script]] layer_rc.tcl]

# The flow deletes every routing obstruction before it writes the final
# DEF. The obstructions over the notch belong to the die polygon, and the
# database refuses to delete them (ODB-1111), so they are kept and the
# rest go as before.
rename odb::dbObstruction_destroy odb::dbObstruction_destroy_any
proc odb::dbObstruction_destroy {obstruction} {
  if {![$obstruction isSystemReserved]} {
    odb::dbObstruction_destroy_any $obstruction
  }
}
