source $::env(PROJECT_ROOT)/flow/view_setup.tcl
read_model_constraints
set_propagated_clock [all_clocks]

# With parasitics read, write_timing_model adds each load of its output tables to the port's
# load from the SDC, so the outputs are left unloaded here.
set_load 0 [all_outputs]

# Placement estimates are only for trying the views on an unrouted database, and write no SPEF.
if {$::env(VIEW_PARASITICS) eq "placement"} {
  estimate_parasitics -placement
} else {
  source $::env(PROJECT_ROOT)/flow/extract.tcl
  extract_corners $stage
  file copy -force $build/${stage}_$corner.spef $views/gsic_$corner.spef
}

write_timing_model -library_name gsic_[dict get $corner_liberty $corner] -cell_name gsic $views/gsic_$corner.lib
