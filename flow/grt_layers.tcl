# Global-route capacity, for flow/grt.tcl and flow/grt_repair.tcl: the incremental routes of
# the second repair need the same figures as the first route.
set_routing_layers -signal met1-met4 -clock met3-met4

# Capacity held back for pin access. The strips, the gaps between the SRAMs and the margins
# carry every net to the macros' write pins and to the edge pins, and with 0.45 and 0.35 on
# met1 and met2 there they overflowed by 3,128 (run 13a). The channel between the macros' outer
# edges, where run 12's router left 11,964 met1 shorts at 0.20 and 0.10, holds back more: its
# region adjustment comes on top of the layer's, for about 0.40 on met1 and 0.30 on met2.
# With 0.45 and 0.35 there, 209 overflows were left at the channel's ends (run 13a), and with
# the region out to the macros' edges, 138 at the mouths of the gaps and at the ends (run 13),
# so the region stops 50 um short of them. Met3 keeps every track: at 0.05 the narrowed
# revision's channel overflowed by 148 on met3 and 60 on met4 where ten routes met ten tracks
# (run 15n2), and the same database routed without overflow with none held back.
set_global_routing_layer_adjustment met1 0.20
set_global_routing_layer_adjustment met2 0.10
set_global_routing_layer_adjustment met3 0.0
set_global_routing_layer_adjustment met4 0.0

set block [ord::get_db_block]
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set channel [list [$core xMax] [$core yMin] [$core xMin] [$core yMax]]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lassign $channel left bottom right top
  if {[$box yMax] < $middle} {
    set bottom [expr {max($bottom, [$box yMax])}]
  } else {
    set top [expr {min($top, [$box yMin])}]
  }
  set channel [list [expr {min($left, [$box xMin])}] $bottom [expr {max($right, [$box xMax])}] $top]
}
set inset [ord::microns_to_dbu 50]
lassign $channel left bottom right top
set channel [lmap value [list [expr {$left + $inset}] [expr {$bottom + $inset}] [expr {$right - $inset}] \
  [expr {$top - $inset}]] {ord::dbu_to_microns $value}]
# The narrowed revision uses the same region. Without it (run 17n) the router's first two
# passes left 149,412 and 127,718 markers against 118,650 and 87,412 with it (run 16n), though
# global routing read -3.85 ns before repair against -7.57: timing is repaired again after the
# antenna step (flow/grt_repair.tcl), detailed routing is not.
set_global_routing_region_adjustment $channel -layer met1 -adjustment 0.25
set_global_routing_region_adjustment $channel -layer met2 -adjustment 0.22
utl::report "grt: channel [join $channel { }] um, adjustment 0.25 on met1 and 0.22 on met2"
