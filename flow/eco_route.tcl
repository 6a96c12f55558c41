# Detailed route of an ECO round (flow/eco.tcl), from the legalized database with its guides.
# The nets of the pins named in ${stage}_extra_pins.txt lose their wires first: an earlier
# attempt stopped on those pins (DRT-1231).
#
# Each detailed route here stops after $end_iter passes. A few markers that are left then are
# taken out by destroying the wires of every net that they name and routing again, twice at most.
# Run 25b's ECO round 1 routed clean in 13 passes, but the route after its antenna step kept one
# met1 short from pass 19 to pass 51, where it was stopped: the router's stubborn-tile passes
# took 2 to 15 minutes each on that one marker (1 h 47 min from pass 33 to 51), while the base
# route, which left one marker from pass 16 to 20, cleared it at pass 21.
source $::env(PROJECT_ROOT)/flow/setup.tcl
set stage $::env(ECO_STAGE)
read_db $build/${stage}_placed.odb
set_routing_layers -signal met1-met4 -clock $::env(ECO_CLOCK_LAYERS)
set reports $build/reports
set end_iter 22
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

# The router's report: the number of markers and the names of the nets that they name.
proc marker_nets {drc_report} {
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
  return [list $markers $nets]
}

# A detailed route of at most $end_iter passes, with up to two retries of the nets that hold
# the markers left. Over $retry_markers markers the route is taken as it is, since it is then
# not a matter of a few stubborn spots, and the stage's marker check (flow/eco.tcl) judges it.
proc eco_detailed_route {drc_report} {
  detailed_route -output_drc $drc_report -drc_report_iter_step 4 -droute_end_iter $::end_iter \
    -verbose 1
  for {set retry 1} {$retry <= 2} {incr retry} {
    lassign [marker_nets $drc_report] markers nets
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
    detailed_route -output_drc $drc_report -droute_end_iter $::end_iter -verbose 1
  }
  lassign [marker_nets $drc_report] markers nets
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
