# clamps beside their slice pins
# An output of a switched slice reaches its clamp with no cell between them
# (slices.tcl keeps those nets from repair), so the slice's own output
# driver sees the whole wire. Global placement pulls each clamp towards its
# loads, up to 125 um from the pin, which broke the slew limit at the clamp
# input. Each clamp is therefore moved to the row beside its pin, where the
# wire is a few microns long, and its output net, which repair may buffer,
# carries the distance instead. The detailed placer legalises the clamps
# with the rest.
set block [ord::get_db_block]
set rows [$block getRows]
set moved 0
set longest 0
foreach inst [$block getInsts] {
  if {![string match {g_switched*u_clamp*} [$inst getName]]} {
    continue
  }
  set input [$inst findITerm A]
  set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
  if {$net eq "NULL"} {
    utl::error FLW 990 "clamp [$inst getName] has no net on its A pin"
  }
  set pins {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "dds_slice" && [$iterm isOutputSignal]} {
      lappend pins $iterm
    }
  }
  if {[llength $pins] != 1} {
    utl::error FLW 991 "clamp [$inst getName]: [llength $pins] slice outputs drive its A pin, not one"
  }
  set pin [lindex $pins 0]
  set slice [[$pin getInst] getBBox]
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set master [$inst getMaster]
  set width [$master getWidth]
  # the nearest row under the pin, outside the slice on the edge that holds
  # the pin
  set below [expr {$pin_y - [$slice yMin] < [$slice yMax] - $pin_y}]
  set y ""
  foreach row $rows {
    set box [$row getBBox]
    if {[$box xMin] > $pin_x || [$box xMax] < $pin_x} {
      continue
    }
    if {$below && [$box yMax] <= [$slice yMin] && ($y eq "" || [$box yMin] > $y)} {
      set y [$box yMin]
    } elseif {!$below && [$box yMin] >= [$slice yMax] && ($y eq "" || [$box yMin] < $y)} {
      set y [$box yMin]
    }
  }
  if {$y eq ""} {
    utl::error FLW 994 "clamp [$inst getName]: no row beside its pin [[$pin getMTerm] getName]"
  }
  set x [expr {$pin_x - $width / 2}]
  lassign [$inst getLocation] old_x old_y
  set distance [expr {abs($old_x - $x) + abs($old_y - $y)}]
  set longest [expr {max($longest, $distance)}]
  $inst setLocation $x $y
  incr moved
}
if {$moved != 280} {
  utl::error FLW 992 "moved $moved clamps, the four switched slices have 280"
}
utl::info FLW 993 "clamps: $moved moved beside their slice pins, the farthest by [ord::dbu_to_microns $longest] um"

source [file join [file dirname [info script]] .. common scan_stitch.tcl]

# spare groups by unit
# beside the formatter, the clamps of each switched slice, the host
# bridge, and the frame timer, sequencer, memory BIST and TAP, which stand
# together at the west end of the lower channel and share one group, and
# then along the channels and the west strip wherever a cell is still more
# than 45 um from a group. The placement differs with the slice views that it reads
# (the placed slice's in CI took more than 16 such groups at 42 um), so
# the limit on their number is set well above the 13 or so that a routed
# slice's views take, and the spare check judges the count at the end. a group holds one inverter, buffer, NAND2,
# NOR2, AOI21, OAI21 and AO22 (the kit has no 2-input mux), and one flop
# of each kind that the top uses.
set spare_regions {
  {formatter {^u_formatter[./]} 1}
  {clamps {^g_switched} 3}
  {bridge {^u_host_(bridge|executor)[./]} 1}
  {control {^u_(move_sequencer|frame_timer|mbist_ctrl|tap)[./]} 1}
}
set spare_cells {
  {inv INVx2_ASAP7_75t_R 1}
  {buf BUFx2_ASAP7_75t_R 1}
  {nand2 NAND2x1_ASAP7_75t_R 1}
  {nor2 NOR2x1_ASAP7_75t_R 1}
  {aoi21 AOI21x1_ASAP7_75t_R 1}
  {oai21 OAI21x1_ASAP7_75t_R 1}
  {mux AO22x1_ASAP7_75t_R 1}
  {sdfh SDFHx1_ASAP7_75t_L 1}
  {dffhqn DFFHQNx1_ASAP7_75t_L 1}
  {dffasrhqn DFFASRHQNx1_ASAP7_75t_R 1}
}
set spare_tie_master TIELOx1_ASAP7_75t_R
set spare_cover_um 45
set spare_extra_groups 30
source [file join [file dirname [info script]] .. common spares.tcl]
