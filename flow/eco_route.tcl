# Detailed route of an ECO round (flow/eco.tcl), from the legalized database with its guides.
# The nets of the pins named in ${stage}_extra_pins.txt lose their wires first: an earlier
# attempt stopped on those pins (DRT-1231).
#
# Each detailed route here stops after 16 passes, and flow/eco_retry.tcl takes the few markers
# that may be left. Run 25b's ECO round 1 routed clean in 13 passes, but the route after its
# antenna step kept one met1 short from pass 19 to pass 51, where it was stopped: the router's
# stubborn-tile passes took 2 to 15 minutes each on that one marker (1 h 47 min from pass 33 to
# 51). The base's first route left one marker from pass 16 to 20 and cleared it at pass 21.
source $::env(PROJECT_ROOT)/flow/setup.tcl
set stage $::env(ECO_STAGE)
read_db $build/${stage}_placed.odb
set_routing_layers -signal met1-met4 -clock $::env(ECO_CLOCK_LAYERS)
set reports $build/reports
set end_iter 16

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

# A detailed route of at most $end_iter passes.
proc eco_detailed_route {drc_report} {
  detailed_route -output_drc $drc_report -drc_report_iter_step 4 -droute_end_iter $::end_iter \
    -verbose 1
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
