source $::env(PROJECT_ROOT)/flow/narrow/clock_layers.tcl
# The first global route weighs the layers' resistance (-resistance_aware). The worst paths of
# the narrowed revision run from the correlation input's skid buffer by the east edge to the
# slot pairing logic by the west edge and back to the skid buffer's entry select, across the
# core twice. Without the option the global route read -10.93 ns before the stage's repair and
# -1.41 ns after it on those paths (run 30n, as run 29n); with it, -2.07 ns and -0.35 ns, with
# 1.3% less wire and no overflow (run 30n2). The incremental routes of the repairs keep their
# defaults.
rename global_route base_global_route
proc global_route {args} {
  if {"-congestion_iterations" in $args} {
    lappend args -resistance_aware
  }
  base_global_route {*}$args
}
source $::env(PROJECT_ROOT)/flow/grt.tcl
