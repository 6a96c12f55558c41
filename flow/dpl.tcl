source $::env(PROJECT_ROOT)/flow/setup.tcl
read_stage 4_stitch
set_dont_use $dont_use
set_routing_layers -signal met1-met4 -clock met3-met4

# conb_1 next to some cells breaks npc.2 in the GDS
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

# every cell on the rails, the new buffers and tie cells included
foreach net {VDD VSS} {
  check_power_grid -net $net
}

estimate_parasitics -placement
set reports $build/reports
file mkdir $reports
report_design_area
report_tns
report_wns
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout capacitance slew} -digits 3 > $reports/5_dpl_setup.txt
report_checks -path_delay max -format end -group_path_count 200 -sort_by_slack > $reports/5_dpl_setup_ends.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_dpl_electrical.txt

write_db $build/5_dpl.odb
