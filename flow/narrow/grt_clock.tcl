source $::env(PROJECT_ROOT)/flow/narrow/clock_layers.tcl
source $::env(PROJECT_ROOT)/flow/grt_clock.tcl
