set corners {slow fast}
set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/flow/setup.tcl
read_stage 7_grt_clock
set_propagated_clock [all_clocks]
set_dont_use $dont_use
source $::env(PROJECT_ROOT)/flow/grt_layers.tcl
# clock nets may use met2 since the clock rounds (flow/grt_clock.tcl)
set_routing_layers -signal met1-met4 -clock met2-met4
set reports $build/reports

# The diodes and jumpers of the antenna step reroute nets incrementally, which can undo part of
# the repair: on the narrowed revision without the channel's region adjustment they took the
# estimate from 0.00 to -0.34 ns, and a second repair brought it back to 0.00 with 7 nets to
# mend (trials on run 16n's repaired database, run 17 record). Where the estimate misses after
# them, timing is repaired again without removing buffers, and the few nets that this breaks get
# diodes once more, without a margin as in flow/grt.tcl. As there, scan_en is left free for hold.
# The clock rounds before (flow/grt_clock.tcl) move registers' clocks by up to a few tenths of a
# nanosecond. On run 20's global route they left no negative slack, but the worst hold slack at
# 0.00 ns against the 0.10 ns margin of the first repair, with 27 setup and 46 hold endpoints
# inside the margins (trial 24c), so hold under its margin also starts a repair. In the rounds'
# own session repair_timing stopped with EST-0104.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
estimate_parasitics -global_routing
report_wns
report_worst_slack -min
if {[sta::worst_slack -max] < 0 || [sta::worst_slack -min] < 0.10} {
  utl::report "grt: setup missed or hold under its margin after the antenna repair and the clock rounds,\
    repairing again"
  global_route -start_incremental
  repair_timing -setup -setup_margin 0.30 -skip_buffer_removal -max_utilization $::env(MAX_UTILIZATION)
  repair_timing -hold -hold_margin 0.10 -max_utilization $::env(MAX_UTILIZATION)
  detailed_placement
  global_route -end_incremental
  check_placement -verbose
  estimate_parasitics -global_routing
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 2 -ratio_margin 0
}
set_case_analysis 0 [get_ports scan_en]
check_antennas -report_file $reports/7_grt_antennas.txt

estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -min
report_design_area
write_db $build/7_grt.odb
