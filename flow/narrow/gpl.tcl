# The start netlist already has the base's tie cells and port buffers, so the base's placement
# stage runs with both steps left out.
proc repair_tie_fanout {args} {}
proc buffer_ports {args} {}

# The base places 45.5% of its free area at a target density of 0.50 (run 15, GPL-0019). Here
# the same cells fill 54.0% (run 15n), so the placer raised 0.50 to a uniform 0.54 (GPL-0302)
# and spread logic evenly over the gaps and the columns beside the SRAMs: 43 to 57% there
# against 4 to 27% in the base's columns, and global routing overflowed by 508 where the
# through nets to the outer strips pass (run 15n). The target keeps the base's headroom over
# the utilization, 0.50 / 45.5% x 54.0% = 0.59, rounded up to 0.60.
rename global_placement base_global_placement
proc global_placement {args} {
  set at [lsearch -exact $args -density]
  if {$at < 0} {
    error "narrow gpl: the base's global_placement call has no -density"
  }
  lset args [expr {$at + 1}] 0.60
  base_global_placement {*}$args
}
source $::env(PROJECT_ROOT)/flow/gpl.tcl
