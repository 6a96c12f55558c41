set corners {slow fast}
set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/flow/setup.tcl
read_stage 7_grt
set_propagated_clock [all_clocks]
set_routing_layers -signal met1-met4 -clock met3-met4

set reports $build/reports
detailed_route -output_drc $reports/8_route_drc.rpt -verbose 1

# Detours of the detailed router can break antenna rules that global routing met, so diodes
# are added on the routed nets and the router runs again, twice at most.
for {set round 1} {$round <= 2 && [check_antennas]} {incr round} {
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1
  detailed_route -output_drc $reports/8_route_drc.rpt -verbose 1
}
check_antennas -report_file $reports/8_route_antennas.txt
write_db $build/8_route.odb
