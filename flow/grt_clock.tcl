# Clock rounds at global route: the clock tree edits of the ECO (flow/eco_clock.tcl) on the
# global route after its first timing and antenna repair (flow/grt.tcl), judged on global-route
# estimates, before detailed routing.
# The tree is built on placement estimates (flow/cts.tcl), which read run 20's clk_core at 2.487
# to 2.974 ns; routed and extracted at sign-off's RC it came at 3.068 to 4.099 ns, and the ECO's
# clock rounds (4 to 7 and 10), each with a detailed route, took about two hours of the stage.
# On run 20's global route, estimate_parasitics -global_routing read 2.928 to 4.227 ns, 0.148 ns
# earlier than the route on average (sd 0.051 ns, -0.47 to +0.28 ns over 10,914 pins; clk_cfg
# 0.014 ns later, sd 0.090 ns): the causes that the ECO's rounds mend are seen here already
# (run 24g). The rounds therefore aim 0.15 ns earlier than the ECO's: the latest register by
# 3.25 ns and a window of 0.50 ns. On run 20's global route they gave clk_core 2.771 to 3.238 ns
# and clk_cfg 2.867 to 3.085 ns (trial 24c). The ECO's clock rounds stay, and mend only what the
# route leaves outside its aims.
# Clock nets may use met2 from here, as in the ECO's clock rounds (flow/eco.tcl). Timing is then
# repaired on the new tree, and the nets that the repair routes again get diodes
# (flow/grt_repair.tcl).
set corners {slow fast}
set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/flow/setup.tcl
read_stage 7_grt_antennas
set_propagated_clock [all_clocks]
set_dont_use $dont_use
source $::env(PROJECT_ROOT)/flow/grt_layers.tcl
set_routing_layers -signal met1-met4 -clock met2-met4
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set reports $build/reports
set block [ord::get_db_block]
source $::env(PROJECT_ROOT)/flow/edit_procs.tcl

proc clock_summary {tag} {
  foreach clock {clk_core clk_cfg} {
    set arrivals [lmap pin [all_registers -clock $clock -clock_pins] {get_property $pin arrival_max_rise}]
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set latest [tcl::mathfunc::max {*}$arrivals]
    utl::report [format "grt_clock: %s %s at %d pins, %.3f to %.3f ns, skew %.3f ns" $tag $clock \
      [llength $arrivals] $earliest $latest [expr {$latest - $earliest}]]
  }
}

set env(ECO_CLOCK_LATEST) 3.25
set env(ECO_CLOCK_WINDOW) 0.50
estimate_parasitics -global_routing
clock_summary "before the rounds"
# Round order. A repeater that the repeat round adds makes its leaves later, so the balance rounds
# come after it and after the late round, once the latest register is known: on run 24b's global
# route the order tree, balance, balance, repeat, late left clk_core at 2.651 to 3.248 ns (the
# repeater's leaves at the top, the balance rounds' window set by the earlier 3.080 ns). Each
# balance round judges afresh the delay cells that the one before placed: a clkbuf_4 in front of a
# subtree both delays it by more than the 0.25 ns assumed (its load) and lightens the parent net,
# so the first round overshoots (2.587 to 3.345 ns) and the later ones take cells out again.
# With five balance rounds after repeat and late, run 24b's global route gave 2.752 to 3.228 ns
# (skew 0.476 ns; no change after the fourth), and run 20's 2.771 to 3.238 ns, as before (run 25).
foreach mode {tree repeat late balance balance balance balance balance late} {
  set env(ECO_CLOCK) $mode
  set before [masters_now]
  global_route -start_incremental
  set clock_edited {}
  set clock_nets [dict create]
  source $::env(PROJECT_ROOT)/flow/eco_clock.tcl
  set changed [legalize_changed $before $clock_edited]
  global_route -end_incremental
  estimate_parasitics -global_routing
  clock_summary "after the $mode round ([llength $changed] cells new or edited)"
}

report_wns
report_worst_slack -min
# timing is repaired on the new tree in a session of its own (flow/grt_repair.tcl)
write_db $build/7_grt_clock.odb
