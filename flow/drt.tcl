set corners {slow fast}
set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/flow/setup.tcl
read_stage 7_grt
set_propagated_clock [all_clocks]
set_routing_layers -signal met1-met4 -clock met3-met4

set reports $build/reports
# The first full pass stops the router after round 3, its fourth. At 14 minutes a round its markers
# fell only from 111,015 to 82,055 in three rounds, and the pass must end with a GDS.
detailed_route -output_drc $reports/8_route_drc.rpt \
  -droute_end_iter 3 -verbose 1
check_antennas -report_file $reports/8_route_antennas.txt
write_db $build/8_route.odb
