# Detailed route of an ECO round (flow/eco.tcl), from the legalized database with its guides.
# The nets of the pins named in ${stage}_extra_pins.txt lose their wires first: an earlier
# attempt stopped on those pins (DRT-1231).
source $::env(PROJECT_ROOT)/flow/setup.tcl
set stage $::env(ECO_STAGE)
read_db $build/${stage}_placed.odb
set_routing_layers -signal met1-met4 -clock $::env(ECO_CLOCK_LAYERS)
set reports $build/reports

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

source $::env(PROJECT_ROOT)/flow/route_antennas.tcl
route_with_antennas $reports/${stage}_drc.rpt $reports/${stage}_antennas.txt $build/${stage}_before_antennas.odb
write_db $build/${stage}.odb
