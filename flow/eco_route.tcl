# Detailed route of an ECO (flow/eco.tcl), from the legalized database with its guides.
# Nets named in 8_eco_extra_nets.txt lose their wires first: an earlier attempt stopped on
# one of their pins (DRT-1231).
source $::env(PROJECT_ROOT)/flow/setup.tcl
read_db $build/8_eco_placed.odb
set_routing_layers -signal met1-met4 -clock met3-met4
set reports $build/reports

set block [ord::get_db_block]
set handle [open $build/8_eco_extra_nets.txt]
foreach name [split [string trim [read $handle]] "\n"] {
  if {$name eq ""} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco_route: no net $name"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
close $handle

source $::env(PROJECT_ROOT)/flow/route_antennas.tcl
route_with_antennas $reports/8_eco_drc.rpt $reports/8_eco_antennas.txt $build/8_eco_before_antennas.odb
write_db $build/8_eco.odb
