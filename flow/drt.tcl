set corners {slow fast}
set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/flow/setup.tcl
read_stage 7_grt
set_propagated_clock [all_clocks]
set_routing_layers -signal met1-met4 -clock met3-met4

set reports $build/reports
# The router runs its full schedule of rounds.
detailed_route -output_drc $reports/8_route_drc.rpt -verbose 1
check_antennas -report_file $reports/8_route_antennas.txt
write_db $build/8_route.odb
