# Clock nets may take met2 as well as met3 and met4 here. On run 20's repaired database global
# routing overflowed by 540 with clocks on met3 and met4 and by 253 with met2 added. On the
# routability-driven placement both routed without overflow, but with met3 and met4 only the
# latest clk_core register read 4.96 ns on global-route parasitics against 3.89 ns (run 22n).
rename set_routing_layers base_set_routing_layers
proc set_routing_layers {args} {
  set at [lsearch -exact $args -clock]
  if {$at < 0} {
    error "narrow: the base's set_routing_layers call has no -clock"
  }
  lset args [expr {$at + 1}] met2-met4
  base_set_routing_layers {*}$args
}
