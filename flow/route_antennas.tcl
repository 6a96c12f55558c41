# A session of the detailed route stage (flow/drt.tcl). DRT_STEP=first routes the global route
# and writes 8_route_before_antennas.odb; DRT_STEP=antennas reads that database, adds diodes where
# the routed nets break the antenna rules and routes again, and writes 8_route.odb.
# Detours of the detailed router can break antenna rules that global routing met. Run 13 left 114
# nets after two rounds without margin, 109 of them SRAM data, address and select inputs whose
# met4 side-area ratio was 1.04 to 3.4 times the limit: diodes are sized with a 20% margin, so
# that the next route's detours stay inside the rule.
# The router's markers are also written every fourth pass, to show where its tail is spent:
# in run 17 passes 9 to 19 took 79 of its 172 minutes on 1,192 to 111 markers, with each pass
# near one thread's time (cpu 7:30 against 7:23 elapsed at ten threads in pass 15).
# Each route stops after $end_iter passes. Runs 20 and 24b routed clean after 13 and 22 passes;
# in run 28 the first route came to 63 markers after pass 26, 4 h 19 min in, on one corner,
# with passes of 10 to 33 minutes on that corner alone. The few markers that a route leaves go
# to the stage's retries (flow/eco_retry.tcl), which clear the nets that they name.
set corners {slow fast}
set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/flow/setup.tcl
set reports $build/reports
set end_iter 24
set step $::env(DRT_STEP)

proc bounded_route {drc_report} {
  detailed_route -output_drc $drc_report -drc_report_iter_step 4 -droute_end_iter $::end_iter \
    -verbose 1
}

if {$step eq "first"} {
  read_stage 7_grt
  set_propagated_clock [all_clocks]
  set_routing_layers -signal met1-met4 -clock met3-met4
  bounded_route $reports/8_route_before_antennas_drc.rpt
  write_db $build/8_route_before_antennas.odb
} elseif {$step eq "antennas"} {
  read_stage 8_route_before_antennas
  set_propagated_clock [all_clocks]
  set_routing_layers -signal met1-met4 -clock met3-met4
  if {[check_antennas]} {
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 20
    bounded_route $reports/8_route_drc.rpt
  } else {
    file copy -force $reports/8_route_before_antennas_drc.rpt $reports/8_route_drc.rpt
  }
  check_antennas -report_file $reports/8_route_antennas.txt
  write_db $build/8_route.odb
} else {
  error "route_antennas: DRT_STEP is $step, not first or antennas"
}
