# Writes a copy of FLOORPLAN_DB with one planned property broken, as named
# by MUTATION, to MUTATED_DB.
read_db $::env(FLOORPLAN_DB)
set block [ord::get_db_block]

switch $::env(MUTATION) {
  rotated_slice {
    # slice 5 turned to face south into the strip above the notch
    set inst [$block findInst u_slice5]
    set x [[$inst getBBox] xMin]
    set y [[$inst getBBox] yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    lassign [$inst getLocation] location_x location_y
    $inst setLocation [expr { $location_x + $x - [[$inst getBBox] xMin] }] \
      [expr { $location_y + $y - [[$inst getBBox] yMin] }]
    $inst setPlacementStatus FIRM
  }
  moved_pin {
    # link1_valid moved from the notch's north edge to the west edge
    set bterm [$block findBTerm link1_valid]
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    set layer [[ord::get_db_tech] findLayer M4]
    odb::dbBox_create $bpin $layer 0 200004 400 200028
    $bpin setPlacementStatus FIRM
  }
  broken_chain {
    # one scan flop's scan input left open
    set open {}
    foreach inst [$block getInsts] {
      set shift_in [$inst findITerm SI]
      if { [string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]
           && [$shift_in getNet] ne "NULL" } {
        set open $shift_in
        break
      }
    }
    if { $open eq {} } {
      error "no stitched scan flop"
    }
    $open disconnect
  }
  stitched_spare {
    # a spare scan flop's scan input moved onto a logic net
    set spare {}
    set logic {}
    foreach inst [$block getInsts] {
      set shift_in [$inst findITerm SI]
      if { $shift_in eq "NULL" || [$shift_in getNet] eq "NULL" } {
        continue
      }
      if { [string match spare_* [$inst getName]] } {
        set spare $shift_in
      } elseif { $logic eq {} } {
        set logic [$shift_in getNet]
      }
    }
    if { $spare eq {} || $logic eq {} } {
      error "no spare scan flop, or no stitched scan flop"
    }
    [$spare getNet] setDoNotTouch 0
    $spare connect $logic
  }
  default {
    error "unknown mutation $::env(MUTATION)"
  }
}
write_db $::env(MUTATED_DB)
