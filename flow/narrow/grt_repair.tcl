# Second timing repair of the narrowed revision's global route, with the capacity of
# flow/narrow/grt.tcl.
set ::channel_adjustment {0.0 0.0}
source $::env(PROJECT_ROOT)/flow/grt_repair.tcl
