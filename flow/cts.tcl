set corners {slow fast}
source $::env(PROJECT_ROOT)/flow/setup.tcl
read_stage 5_dpl
set_dont_use $dont_use
set_routing_layers -signal met1-met4 -clock met3-met4
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Clock wires are estimated as met3. On the routed tree of the first full pass that estimate read
# 0.06 ns above the extracted arrivals on average and 0.21 ns below them at the latest register,
# where met4 read 0.64 ns low on average.
set_wire_rc -clock -layer met3
set block [ord::get_db_block]

# Clock gates drive whole register groups, so every gate gets the strongest variant ahead of the tree.
set gate_master [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__sdlclkp_1"} {
    $inst swapMaster $gate_master
    incr gates
  }
}
utl::report "cts: $gates clock gates resized"

# The clk_core root stands in the first row at its pin, so that the port drives almost no wire.
# The clk_cfg tree is small, and its root stands among its registers.
source $::env(PROJECT_ROOT)/flow/clock_tree.tcl
set pin [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
build_clock_tree clk_core [list [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {[[$block getCoreArea] yMin] + [ord::microns_to_dbu 2.72]}]]
build_clock_tree clk_cfg {}
detailed_placement

# Port budgets move with the tree, so the constraints are read again with the tree built.
set ::clock_tree_built 1
read_constraints $::env(PROJECT_ROOT)/constraints/gsic_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc clock_arrivals {clock} {
  return [lsort -real [lmap pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock"] {
    get_property $pin arrival_max_rise
  }]]
}

# Early subtrees of clk_core are delayed to 0.15 ns below its latest register. A clkbuf_4 in a
# chain is counted at 0.25 ns. A delay cell takes load off its parent inverter, which then speeds
# up the subtrees beside it, so later passes mend what the earlier ones moved.
set latest [lindex [clock_arrivals clk_core] end]
foreach pass {1 2 3} {
  set delays [balance_clock_tree clk_core [expr {$latest - 0.15}] 0.25 sky130_fd_sc_hd__clkbuf_4]
  detailed_placement
  estimate_parasitics -placement
  set arrivals [clock_arrivals clk_core]
  utl::report [format "cts: balancing pass %d added %d delay cells, clk_core %.3f to %.3f ns" $pass $delays \
    [lindex $arrivals 0] [lindex $arrivals end]]
}

proc mean_latency {clock} {
  set sum 0.0
  set count 0
  foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock"] {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$sum / $count}]
}

# clk_cfg is clk_core divided by two at the top, so its small tree is delayed to the mean
# latency of clk_core, one buffer at a time from its pin. It stops up to 0.3 ns short of that
# mean, because the chain of short nets read 0.18 ns later at global route than here while
# clk_core read 0.11 ns earlier.
set cfg_pin [lindex [[$block findBTerm clk_cfg] getBPins] 0]
set cfg_x [ord::dbu_to_microns [expr {([[$cfg_pin getBBox] xMin] + [[$cfg_pin getBBox] xMax]) / 2}]]
set cfg_y [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set delays 0
while {[mean_latency clk_core] - [mean_latency clk_cfg] > 0.3 && $delays < 24} {
  insert_buffer -net clk_cfg -buffer_cell sky130_fd_sc_hd__clkbuf_4 -location [list $cfg_x [expr {$cfg_y + 5.0}]] \
    -buffer_name clk_cfg_delay -net_name clk_cfg_delayed
  estimate_parasitics -placement
  incr delays
}
utl::report [format "cts: %d delay buffers on clk_cfg, mean latency %.3f ns against %.3f ns on clk_core" \
  $delays [mean_latency clk_cfg] [mean_latency clk_core]]

detailed_placement
check_placement -verbose
estimate_parasitics -placement
foreach clock {clk_core clk_cfg} {
  set arrivals [clock_arrivals $clock]
  utl::report [format "cts: %s latency %.3f to %.3f ns at %d clock pins" $clock [lindex $arrivals 0] [lindex $arrivals end] \
    [llength $arrivals]]
}
report_tns
report_wns
report_worst_slack -min
write_db $build/6_cts.odb
