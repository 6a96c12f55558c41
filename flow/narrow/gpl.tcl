# The start netlist already has the base's tie cells and port buffers, so the base's placement
# stage runs with both steps left out.
proc repair_tie_fanout {args} {}
proc buffer_ports {args} {}

# The base places 45.5% of its free area at a target density of 0.50 (run 15, GPL-0019). Here
# the same cells fill 54.0% (run 15n). At a uniform 0.54 the columns beside the upper SRAMs
# filled as much as the channel, and global routing overflowed by 508 where the through nets to
# the outer strips pass (run 15n, met3 then at 0.05). At 0.60 the channel held 55.0 to 55.7% and
# the columns 19 to 29% (run 15n2); routed, 88% of the router's markers after its second pass
# lay in the channel, 80% of them met1 shorts and spacing (run 17n, 20,367 in the report), and
# the channel's west half, cells, repair and diodes included, was 45 to 69% full against 44 to
# 60% in the base (run 17n against run 17, 100 um columns). At 0.55 the channel held 49.0% and
# the columns 39 to 46%, and global routing overflowed by 323 at the residual banks' channel
# edges and at the columns' mouths (run 18n). The target is 0.575: the channel 50.4%, the
# columns 28 to 36%, and global routing without overflow (run 18n2).
# On run 20's start database the same density overflowed by 540 at the mouth of the gap between
# RES0 and CORR1, whose cells had 303 nets into the channel against 241 in the base. Placement
# is therefore routability driven here: that gap then held 2,090 cells with 244 such nets, and
# global routing had no overflow with clocks on met3 and met4 (run 22n, 2.4% more wire).
rename global_placement base_global_placement
proc global_placement {args} {
  set at [lsearch -exact $args -density]
  if {$at < 0} {
    error "narrow gpl: the base's global_placement call has no -density"
  }
  lset args [expr {$at + 1}] 0.575
  base_global_placement {*}$args -routability_driven
}
source $::env(PROJECT_ROOT)/flow/gpl.tcl
