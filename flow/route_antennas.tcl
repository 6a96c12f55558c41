# Detailed route with antenna repair, for flow/drt.tcl and flow/eco_route.tcl.
# Detours of the detailed router can break antenna rules that global routing met, so diodes
# are added on the routed nets and the router runs again, twice at most. Run 13 left 114
# nets after two rounds without margin, 109 of them SRAM data, address and select inputs whose
# met4 side-area ratio was 1.04 to 3.4 times the limit: diodes are now sized with a 20%
# margin, so that the next round's detours stay inside the rule.
# Each round costs about as long as the router's tail (half an hour to an hour on this
# block), so the database before the rounds is written to $checkpoint: run 14's and the
# ECO trial's routes were lost when their antenna rounds were stopped for time.
proc route_with_antennas {drc_report antenna_report checkpoint} {
  detailed_route -output_drc $drc_report -verbose 1
  write_db $checkpoint
  for {set round 1} {$round <= 2 && [check_antennas]} {incr round} {
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 20
    detailed_route -output_drc $drc_report -verbose 1
  }
  check_antennas -report_file $antenna_report
}
