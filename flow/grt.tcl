set corners {slow fast}
set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/flow/setup.tcl
read_stage 6_repair
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set_routing_layers -signal met1-met4 -clock met3-met4

# Capacity held back on the lower layers, so that detailed routing finds room for pin access.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10

set reports $build/reports
file mkdir $reports
global_route -congestion_iterations 50 -congestion_report_file $reports/7_grt_congestion.rpt -verbose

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
