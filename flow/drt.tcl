# Detailed route of the global route, with its antenna round (flow/route_antennas.tcl).
# DRT_FROM_CHECKPOINT=1 restarts the stage at the antenna round, from the database that the
# first detailed route left (8_route_before_antennas.odb), as ECO_FIRST_ROUND does for the ECO.
set corners {slow fast}
set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/flow/setup.tcl
set reports $build/reports
set checkpoint $build/8_route_before_antennas.odb
source $::env(PROJECT_ROOT)/flow/route_antennas.tcl
if {[info exists ::env(DRT_FROM_CHECKPOINT)] && $::env(DRT_FROM_CHECKPOINT)} {
  utl::report "drt: restarted at the antenna round from $checkpoint"
  read_stage 8_route_before_antennas
} else {
  read_stage 7_grt
}
set_propagated_clock [all_clocks]
set_routing_layers -signal met1-met4 -clock met3-met4

if {[info exists ::env(DRT_FROM_CHECKPOINT)] && $::env(DRT_FROM_CHECKPOINT)} {
  antenna_round $reports/8_route_drc.rpt $reports/8_route_antennas.txt
} else {
  route_with_antennas $reports/8_route_drc.rpt $reports/8_route_antennas.txt $checkpoint
}
write_db $build/8_route.odb
