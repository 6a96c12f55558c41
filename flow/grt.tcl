set corners {slow fast}
set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/flow/setup.tcl
read_stage 6_repair
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set_routing_layers -signal met1-met4 -clock met3-met4

# Capacity held back for pin access. The strips, the gaps between the SRAMs and the margins
# carry every net to the macros' write pins and to the edge pins, and with 0.45 and 0.35 on
# met1 and met2 there they overflowed by 3,128 (run 13a). The channel between the macros' outer
# edges, where run 12's router left 11,964 met1 shorts at 0.20 and 0.10, holds back more: its
# region adjustment comes on top of the layer's, for about 0.40 on met1 and 0.30 on met2.
# With 0.45 and 0.35 there, 209 overflows were left at the channel's ends (run 13a), and with
# the region out to the macros' edges, 138 at the mouths of the gaps and at the ends (run 13),
# so the region stops 50 um short of them. Met3 keeps every track: at 0.05 the narrowed
# revision's channel overflowed by 148 on met3 and 60 on met4 where ten routes met ten tracks
# (run 15n2), and the same database routed without overflow with none held back.
set_global_routing_layer_adjustment met1 0.20
set_global_routing_layer_adjustment met2 0.10
set_global_routing_layer_adjustment met3 0.0
set_global_routing_layer_adjustment met4 0.0

set block [ord::get_db_block]
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set channel [list [$core xMax] [$core yMin] [$core xMin] [$core yMax]]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lassign $channel left bottom right top
  if {[$box yMax] < $middle} {
    set bottom [expr {max($bottom, [$box yMax])}]
  } else {
    set top [expr {min($top, [$box yMin])}]
  }
  set channel [list [expr {min($left, [$box xMin])}] $bottom [expr {max($right, [$box xMax])}] $top]
}
set inset [ord::microns_to_dbu 50]
lassign $channel left bottom right top
set channel [lmap value [list [expr {$left + $inset}] [expr {$bottom + $inset}] [expr {$right - $inset}] \
  [expr {$top - $inset}]] {ord::dbu_to_microns $value}]
# The narrowed revision sets its own figures (flow/narrow/grt.tcl).
if {![info exists ::channel_adjustment]} {
  set ::channel_adjustment {0.25 0.22}
}
lassign $::channel_adjustment channel_met1 channel_met2
if {$channel_met1 > 0 || $channel_met2 > 0} {
  set_global_routing_region_adjustment $channel -layer met1 -adjustment $channel_met1
  set_global_routing_region_adjustment $channel -layer met2 -adjustment $channel_met2
  utl::report "grt: channel [join $channel { }] um, adjustment $channel_met1 on met1 and $channel_met2 on met2"
}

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

# antennas, with diodes
estimate_parasitics -global_routing
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30

# The diodes and jumpers reroute nets incrementally, which can undo part of the repair: on the
# narrowed revision without the region they took the estimate from 0.00 to -0.34 ns, and a
# second repair brought it back to 0.00 with 7 nets to mend (trials on run 16n's repaired
# database, run 17 record). Where the estimate misses after them, timing is repaired again
# without removing buffers, and the few nets that this breaks get diodes once more.
estimate_parasitics -global_routing
if {[sta::worst_slack -max] < 0} {
  utl::report "grt: setup missed after antenna repair, repairing again"
  unset_case_analysis [get_ports scan_en]
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_timing -setup -setup_margin 0.30 -skip_buffer_removal -max_utilization $::env(MAX_UTILIZATION)
  repair_timing -hold -hold_margin 0.10 -max_utilization $::env(MAX_UTILIZATION)
  detailed_placement
  global_route -end_incremental
  check_placement -verbose
  set_case_analysis 0 [get_ports scan_en]
  estimate_parasitics -global_routing
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 2 -ratio_margin 30
}
check_antennas -report_file $reports/7_grt_antennas.txt

estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -min
report_design_area
write_db $build/7_grt.odb
