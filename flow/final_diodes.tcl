# Not in the flow: ran in the final stage (flow/final.tcl) of run 30 at commit 1393194. Diodes that
# the routed nets do not need are taken out without routing their nets again. The global route's
# antenna repair sizes its diodes on its estimate, and the detailed route's antenna round and the
# ECO's add their own on the routed wires with a margin of 20%. On run 30's routed database, before
# the ECO, 691 of the 1,236 nets with diodes met the rule without theirs (1,478 of 3,650 diodes),
# and the diodes took the base's utilization over its band of 42 to 44%. Routing such nets again
# puts many of them back over the ratio: in a trial on run 29's ECO database 402 of 1,102 rerouted
# nets got 1,688 diodes back (run 29b); as an ECO round, whose global route marks the nets that lose
# pins for a new route, the same edit gave the route 23,009 markers after its first pass (run 30).
# The routed wires are therefore kept, and no route follows. The router reaches a diode through vias
# onto the diode's li1 pin, and can pass from one via to another across that pin, so each removed
# diode's pin rectangle is added to the net's wire on li1: the wires stay connected as they were and
# no via lands on nothing. Only the diode's diffusion and its cell go. A net loses its diodes when
# OpenROAD's check_antennas finds it within the rule with all of them disconnected and their pin
# rectangles in its wire; otherwise its wire is restored and it keeps them all. On run 30's routed
# database the edit took out 1,478 diodes, and an incremental detailed route after it found no
# marker (scratch run 30d). Each removed diode's site gets a locked fill cell of the same width,
# which has no li1 inside its rails, so that the taps that the final stage adds go elsewhere.
set diode_master sky130_fd_sc_hd__diode_2
set fill_master [[ord::get_db] findMaster sky130_fd_sc_hd__fill_2]
if {[$fill_master getWidth] != [[[ord::get_db] findMaster $diode_master] getWidth]} {
  error "final: sky130_fd_sc_hd__fill_2 is not as wide as $diode_master"
}
set li1 [[ord::get_db_tech] findLayer li1]
set fills 0
set diode_pins [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $diode_master} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    dict lappend diode_pins [$iterm getNet] $iterm
  }
}
set removed 0
set kept 0
set trimmed_nets 0
dict for {net iterms} $diode_pins {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    incr kept [llength $iterms]
    continue
  }
  set saved [odb::dbWire_create $block]
  $saved append $wire
  set encoder [odb::dbWireEncoder]
  $encoder append $wire
  foreach iterm $iterms {
    set box [$iterm getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    $encoder newPath $li1 ROUTED
    $encoder addPoint $cx $cy
    $encoder addRect [expr {[$box xMin] - $cx}] [expr {[$box yMin] - $cy}] [expr {[$box xMax] - $cx}] \
      [expr {[$box yMax] - $cy}]
    $iterm disconnect
  }
  $encoder end
  if {[check_antennas -net [$net getName]] == 0} {
    foreach iterm $iterms {
      set inst [$iterm getInst]
      set location [$inst getLocation]
      set orient [$inst getOrient]
      odb::dbInst_destroy $inst
      set fill [odb::dbInst_create $block $fill_master DIODE_FILL_$fills]
      $fill setOrient $orient
      $fill setLocation {*}$location
      $fill setPlacementStatus LOCKED
      incr fills
    }
    odb::dbWire_destroy $saved
    incr removed [llength $iterms]
    incr trimmed_nets
  } else {
    odb::dbWire_destroy $wire
    set wire [odb::dbWire_create $net]
    $wire append $saved
    odb::dbWire_destroy $saved
    foreach iterm $iterms {
      $iterm connect $net
    }
    incr kept [llength $iterms]
  }
}
utl::report "final: $removed diodes taken out of $trimmed_nets nets that meet the antenna rule without\
  them, $kept kept on [expr {[dict size $diode_pins] - $trimmed_nets}] nets"
# Sign-off of run 30's final database found 398 nets with no or partial parasitics, among them
# _002402_, whose route crosses a removed diode's pin, so its parasitics check failed at all
# three corners; the likely cause, not proven, is that the extraction does not join the vias
# through the added li1 rectangles. The edit was therefore taken out of the final stage again.
