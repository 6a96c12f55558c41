set corners {slow fast}
set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/flow/setup.tcl
read_stage 6_repair
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set_routing_layers -signal met1-met4 -clock met3-met4

# Capacity held back on the lower layers for pin access. With only 0.20 and 0.10 on met1 and
# met2 (run 12), global routing packed met1 across the middle of the channel and the detailed
# router was left with 11,964 met1 shorts there; the scan order fixed since run 11 no longer
# asks met2 for more than its tracks, so pin access gets its share back.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10

set reports $build/reports
file mkdir $reports
# The database is written even with overflow left, for its congestion map, but the stage then
# fails: detailed routing starts only from a global route without overflow.
utl::redirectStringBegin
global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $reports/7_grt_congestion.rpt -verbose
set log [utl::redirectStringEnd]
puts -nonewline $log
if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $log - - - overflow]} {
  error "grt: no congestion total in the global router's report"
}
if {$overflow > 0} {
  write_db $build/7_grt_overflow.odb
  error "grt: $overflow overflows left after global routing"
}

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
