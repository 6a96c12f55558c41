# Detailed route with antenna repair, for flow/drt.tcl.
# Detours of the detailed router can break antenna rules that global routing met, so diodes
# are added on the routed nets and the router runs again, once at most. Run 13 left 114
# nets after two rounds without margin, 109 of them SRAM data, address and select inputs whose
# met4 side-area ratio was 1.04 to 3.4 times the limit: diodes are now sized with a 20%
# margin, so that the next round's detours stay inside the rule.
# Each round costs about as long as the router's tail (half an hour to an hour on this
# block, and run 14's first round with 2,518 diodes had not converged after 16 iterations),
# so the SRAM drivers and the global-route diodes are meant to leave it little to do. The
# database before the round is written to $checkpoint.
# The router's markers are also written every fourth pass, to show where its tail is spent:
# in run 17 passes 9 to 19 took 79 of its 172 minutes on 1,192 to 111 markers, with each pass
# near one thread's time (cpu 7:30 against 7:23 elapsed at ten threads in pass 15).
proc route_with_antennas {drc_report antenna_report checkpoint} {
  detailed_route -output_drc $drc_report -drc_report_iter_step 4 -verbose 1
  write_db $checkpoint
  antenna_round $drc_report $antenna_report
}

# The antenna round alone, on a database that the router has finished: route_with_antennas's
# second half, which flow/drt.tcl also runs from the checkpoint when a stage is restarted there.
proc antenna_round {drc_report antenna_report} {
  if {[check_antennas]} {
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 20
    detailed_route -output_drc $drc_report -verbose 1
  }
  check_antennas -report_file $antenna_report
}
