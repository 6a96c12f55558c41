set corners {slow fast}
set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/flow/setup.tcl
read_stage 6_cts
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set_routing_layers -signal met1-met4 -clock met3-met4
set_wire_rc -clock -layer met4
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Shift paths take hold repair too, so scan_en is left free here, and its own paths, which are
# constant in both modes, are taken out of the repair. Sign-off holds scan_en in each mode.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.05 -max_utilization 70
repair_timing -hold -hold_margin 0.08 -max_utilization 70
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
