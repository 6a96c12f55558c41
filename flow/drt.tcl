set corners {slow fast}
set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/flow/setup.tcl
read_stage 7_grt
set_propagated_clock [all_clocks]
set_routing_layers -signal met1-met4 -clock met3-met4

set reports $build/reports
source $::env(PROJECT_ROOT)/flow/route_antennas.tcl
route_with_antennas $reports/8_route_drc.rpt $reports/8_route_antennas.txt $build/8_route_before_antennas.odb
write_db $build/8_route.odb
