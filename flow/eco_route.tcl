# Detailed route of an ECO round (flow/eco.tcl), from the legalized database with its guides.
# The nets of the pins named in ${stage}_extra_pins.txt lose their wires first: an earlier
# attempt stopped on those pins (DRT-1231).
#
# Each detailed route here stops after $end_iter passes. A few markers that are left then are
# retried, twice at most: the wires of every net that they name are destroyed, the marker's spot
# gets a routing obstruction on its layer (unless a signal pin of a cell or macro lies there), and the
# nets are routed again; the obstructions are taken out once the route is done.
# Run 25b's ECO round 1 routed clean in 13 passes, but the route after its antenna step kept one
# met1 short from pass 19 to pass 51, where it was stopped: the router's stubborn-tile passes
# took 2 to 15 minutes each on that one marker (1 h 47 min from pass 33 to 51). Run 26b met the
# same short, between two nets at RES1's lower east corner (x 1,381.08 um, y 1,088.10 um, met1),
# after 22 passes, and two retries that only destroyed the nets' wires left it there (and a
# third net in it), 38 minutes on top. The base's first route left one marker from pass 16 to
# 20 and cleared it at pass 21; here a route gives up at pass 16.
source $::env(PROJECT_ROOT)/flow/setup.tcl
set stage $::env(ECO_STAGE)
read_db $build/${stage}_placed.odb
set_routing_layers -signal met1-met4 -clock $::env(ECO_CLOCK_LAYERS)
set reports $build/reports
set end_iter 16
set retry_markers 40

set block [ord::get_db_block]
set handle [open $build/${stage}_extra_pins.txt]
foreach pin [split [string trim [read $handle]] "\n"] {
  if {$pin eq ""} {
    continue
  }
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco_route: DRT-1231 names $pin, which is not a connected pin"
  }
  set net [$iterm getNet]
  utl::report "eco_route: net [$net getName] of $pin is routed again"
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
close $handle

# The router's report: the number of markers, the names of the nets that they name, and each
# marker's layer and box in database units.
proc read_markers {drc_report} {
  set handle [open $drc_report]
  set text [read $handle]
  close $handle
  set markers [regexp -all -line {^violation type:} $text]
  set nets {}
  foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
    if {[lsearch -exact $nets $name] < 0} {
      lappend nets $name
    }
  }
  set boxes {}
  set pattern {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)}
  foreach {- x1 y1 x2 y2 layer} [regexp -all -inline $pattern $text] {
    lappend boxes [list $layer {*}[lmap v [list $x1 $y1 $x2 $y2] {ord::microns_to_dbu $v}]]
  }
  if {[llength $boxes] != $markers} {
    error "eco_route: $drc_report holds $markers markers but [llength $boxes] boxes"
  }
  return [list $markers $nets $boxes]
}

# True when a signal pin of a cell or macro, on any layer, meets the box (pin boxes as a whole,
# since the database's transforms are not reachable from Tcl here).
proc pin_near {x1 y1 x2 y2} {
  foreach inst [$::block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] < $x1 || [$box xMin] > $x2 || [$box yMax] < $y1 || [$box yMin] > $y2} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set box [$iterm getBBox]
      if {[$box xMax] >= $x1 && [$box xMin] <= $x2 && [$box yMax] >= $y1 && [$box yMin] <= $y2} {
        return 1
      }
    }
  }
  return 0
}

# A detailed route of at most $end_iter passes, with up to two retries of the nets that hold
# the markers left. Over $retry_markers markers the route is taken as it is, since it is then
# not a matter of a few stubborn spots, and the stage's marker check (flow/eco.tcl) judges it.
proc eco_detailed_route {drc_report} {
  detailed_route -output_drc $drc_report -drc_report_iter_step 4 -droute_end_iter $::end_iter \
    -verbose 1
  set tech [ord::get_db_tech]
  set margin [ord::microns_to_dbu 0.5]
  for {set retry 1} {$retry <= 2} {incr retry} {
    lassign [read_markers $drc_report] markers nets boxes
    if {$markers == 0} {
      return
    }
    if {$markers > $::retry_markers} {
      utl::report "eco_route: $markers markers left after $::end_iter passes, not retried"
      return
    }
    utl::report "eco_route: retry $retry, $markers markers left, the wires of [llength $nets]\
      nets are destroyed: [join $nets { }]"
    set destroyed 0
    foreach name $nets {
      set net [$::block findNet $name]
      if {$net eq "NULL"} {
        error "eco_route: the router's report names net $name, which the database does not hold"
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
      }
    }
    if {$destroyed == 0} {
      utl::report "eco_route: the markers name no routed net, not retried"
      return
    }
    set obstructions {}
    foreach box [lsort -unique $boxes] {
      lassign $box name x1 y1 x2 y2
      set layer [$tech findLayer $name]
      set x1 [expr {$x1 - $margin}]
      set y1 [expr {$y1 - $margin}]
      set x2 [expr {$x2 + $margin}]
      set y2 [expr {$y2 + $margin}]
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING" || [pin_near $x1 $y1 $x2 $y2]} {
        utl::report "eco_route: no obstruction on $name at [ord::dbu_to_microns $x1]\
          [ord::dbu_to_microns $y1], a pin lies there or the layer routes nothing"
        continue
      }
      utl::report "eco_route: obstruction on $name over [ord::dbu_to_microns $x1]\
        [ord::dbu_to_microns $y1] [ord::dbu_to_microns $x2] [ord::dbu_to_microns $y2] um"
      lappend obstructions [odb::dbObstruction_create $::block $layer $x1 $y1 $x2 $y2]
    }
    detailed_route -output_drc $drc_report -droute_end_iter $::end_iter -verbose 1
    foreach obstruction $obstructions {
      odb::dbObstruction_destroy $obstruction
    }
  }
  lassign [read_markers $drc_report] markers nets boxes
  utl::report "eco_route: $markers markers left after two retries"
}

eco_detailed_route $reports/${stage}_drc.rpt
write_db $build/${stage}_before_antennas.odb
# The antenna round of flow/route_antennas.tcl, with the route above.
if {[check_antennas]} {
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 20
  eco_detailed_route $reports/${stage}_drc.rpt
}
check_antennas -report_file $reports/${stage}_antennas.txt
write_db $build/${stage}.odb
