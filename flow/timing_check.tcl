# Slack on a routed database with extracted parasitics, in a session of its own, because
# extraction drops the router's patches from the database in memory.
set corners {slow fast}
set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/flow/setup.tcl
read_stage $::env(CHECK_STAGE)
set_propagated_clock [all_clocks]
source $::env(PROJECT_ROOT)/flow/extract.tcl
extract_corners $::env(CHECK_STAGE)

set reports $build/reports
foreach corner $corners {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -fields {slew capacitance fanout} -digits 3 \
    > $reports/$::env(CHECK_STAGE)_setup_$corner.txt
  report_checks -path_delay min -scenes $corner -group_path_count 5 -fields {slew capacitance fanout} -digits 3 \
    > $reports/$::env(CHECK_STAGE)_hold_$corner.txt
}
report_tns
report_wns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$::env(CHECK_STAGE)_electrical.txt
set handle [open $reports/$::env(CHECK_STAGE)_violators.txt w]
puts $handle "setup [sta::endpoint_violation_count max] hold [sta::endpoint_violation_count min]\
  slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count]"
close $handle
