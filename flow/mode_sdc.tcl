source $::env(PROJECT_ROOT)/flow/view_setup.tcl
set mode $::env(VIEW_MODE)
read_constraints $::env(PROJECT_ROOT)/constraints/gsic_$mode.sdc
write_sdc -no_timestamp $views/gsic_$mode.sdc
