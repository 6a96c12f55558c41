set corners {slow fast}
set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/flow/setup.tcl
read_stage 6_cts
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set_routing_layers -signal met1-met4 -clock met3-met4
# Clock wires are estimated as met4 here, as they were in flow/cts.tcl before it moved to met3.
# Every run since has repaired on this setting, and flow/grt_repair.tcl repairs again on
# global-route parasitics, so the setting is kept.
set_wire_rc -clock -layer met4
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Shift paths take hold repair too, so scan_en is left free here, and its own paths, which are
# constant in both modes, are taken out of the repair. Sign-off holds scan_en in each mode.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
estimate_parasitics -placement
# Nets over 600 um are buffered, with 20% margin on slew and capacitance. Long nets gathered
# most of the antenna diodes (12,020 at global route in run 14, 15,721 in run 13's layout) and
# the slew misses on them. Applied to run 14's repaired database as a trial, this pass added
# 713 buffers on 632 long nets; at global route there were then 7,937 diodes and 17 nets left
# over the ratio (12,020 and 66 before), WNS -0.23 ns and TNS -0.37 ns (-0.30 and -2.54),
# hold +0.02 ns (+0.04), no overflow, for 1,915 um2 more area.
repair_design -max_wire_length 600 -slew_margin 20 -cap_margin 20
# A driver at each SRAM input (flow/sram_drivers.tcl). Trial 14d2 added the 338 drivers after
# the long-net pass of trial 14w and legalized them (largest move 10.1 um): at global route
# there were 5,420 diodes and no net over the ratio (7,937 and 17 in 14w), WNS -0.30 ns,
# TNS -0.72 ns, hold -0.05 ns (-0.23, -0.37, +0.02). Before the global-route repair, slack
# read -3.42 ns against -1.28 ns in 14w; that path has not been looked at yet.
source $::env(PROJECT_ROOT)/flow/sram_drivers.tcl
utl::report "repair: [place_sram_drivers sky130_fd_sc_hd__buf_4 10.0] SRAM input drivers"
# Sign-off's extraction at the slow corner read the worst path 0.31 ns slower than the flow's
# own extraction (run 13), so setup is repaired with that margin until routing is timed on
# sign-off's RC (flow/extract.tcl). Hold keeps a margin for the fast corner's minimum RC.
repair_timing -setup -setup_margin 0.30 -max_utilization $::env(MAX_UTILIZATION)
repair_timing -hold -hold_margin 0.12 -max_utilization $::env(MAX_UTILIZATION)
detailed_placement
check_placement -verbose
set_case_analysis 0 [get_ports scan_en]

estimate_parasitics -placement
set reports $build/reports
foreach corner $corners {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -fields {slew capacitance fanout} -digits 3 \
    > $reports/6_repair_setup_$corner.txt
  report_checks -path_delay min -scenes $corner -group_path_count 5 -fields {slew capacitance fanout} -digits 3 \
    > $reports/6_repair_hold_$corner.txt
}
report_tns
report_wns
report_worst_slack -min
report_design_area
write_db $build/6_repair.odb
