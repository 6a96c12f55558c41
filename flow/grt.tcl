set corners {slow fast}
set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/flow/setup.tcl
read_stage 6_repair
set_propagated_clock [all_clocks]
set_dont_use $dont_use
source $::env(PROJECT_ROOT)/flow/grt_layers.tcl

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

# Timing is repaired again on global-route parasitics, which read 1.3 ns worse than the
# placement estimate on long nets (run 13). Moved and new cells are routed incrementally.
# As in the repair stage, scan_en is left free for hold.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
estimate_parasitics -global_routing
report_tns
report_wns
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.30 -max_utilization $::env(MAX_UTILIZATION)
repair_timing -hold -hold_margin 0.10 -max_utilization $::env(MAX_UTILIZATION)
detailed_placement
global_route -end_incremental -congestion_report_file $reports/7_grt_congestion_repair.rpt
check_placement -verbose
set_case_analysis 0 [get_ports scan_en]

# Antennas, with diodes, without a margin: the estimate is pessimistic enough. With a margin of
# 30% the repair put 6,196 diodes on the global route of run 29, and on that run's routed wires
# 1,102 of the 1,436 nets with diodes met the rule with all of theirs disconnected; the diodes
# took the utilization over its band. Without a margin the repair of run 27's global route put
# 2,270 diodes and left no net over the ratio (run 27t). The detailed route's antenna round
# (flow/route_antennas.tcl) sizes its diodes on the routed wires with a margin of its own.
estimate_parasitics -global_routing
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 0

# The second timing repair, if the antenna step needs one, runs in a session of its own
# (flow/grt_repair.tcl): in this one it stopped with EST-0104 (run 17n).
write_db $build/7_grt_antennas.odb
