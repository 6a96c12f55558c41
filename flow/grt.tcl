set corners {slow fast}
set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/flow/setup.tcl
read_stage 6_repair
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set_routing_layers -signal met1-met4 -clock met3-met4

# Capacity held back on the lower layers for pin access. With 0.45 and 0.35 on met1 and met2,
# met2 was asked for 121% of its tracks and met4 for 97%, so only a little is held back.
set_global_routing_layer_adjustment met1 0.20
set_global_routing_layer_adjustment met2 0.10
set_global_routing_layer_adjustment met3 0.05
set_global_routing_layer_adjustment met4 0.0

set reports $build/reports
file mkdir $reports
# A first pass goes on to detailed routing with what overflow is left, so that its faults are seen.
global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $reports/7_grt_congestion.rpt -verbose

# antennas, with diodes
estimate_parasitics -global_routing
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
check_antennas -report_file $reports/7_grt_antennas.txt

estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -min
report_design_area
write_db $build/7_grt.odb
