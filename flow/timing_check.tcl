# Slack on a routed database with extracted parasitics, in a session of its own, because
# extraction drops the router's patches from the database in memory. With CHECK_CORNER each
# corner gets a session of its own, as at sign-off: with both loaded, the SRAM view is read
# twice under one library name, and no macro pin's capacitance limit was checked (run 22's
# round 8 read no miss, where the slow corner alone and sign-off found dout1[22] of CORR1 at
# 28.4 fF against 27.6). Without it both corners share a session, as in the ECO's first rounds.
if {[info exists ::env(CHECK_CORNER)]} {
  set corners [list $::env(CHECK_CORNER)]
} else {
  set corners {slow fast}
}
set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/flow/setup.tcl
read_stage $::env(CHECK_STAGE)
set_propagated_clock [all_clocks]
source $::env(PROJECT_ROOT)/flow/extract.tcl
extract_corners $::env(CHECK_STAGE)

set reports $build/reports
foreach corner $corners {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -fields {slew capacitance fanout} -digits 3 \
    > $reports/$::env(CHECK_STAGE)_setup_$corner.txt
  report_checks -path_delay min -scenes $corner -group_path_count 5 -fields {slew capacitance fanout} -digits 3 \
    > $reports/$::env(CHECK_STAGE)_hold_$corner.txt
}
report_tns
report_wns
report_worst_slack -min
if {[llength $corners] > 1} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$::env(CHECK_STAGE)_electrical.txt
  set handle [open $reports/$::env(CHECK_STAGE)_violators.txt w]
  puts $handle "setup [sta::endpoint_violation_count max] hold [sta::endpoint_violation_count min]\
    slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count]"
  close $handle
} else {
  # one corner: its electrical report and counts, SRAM outputs included
  set corner [lindex $corners 0]
  set electrical $reports/$::env(CHECK_STAGE)_electrical_$corner.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $electrical

  # OpenSTA's list of violators leaves out SRAM outputs over the views' capacitance limit, which
  # its worst slack and sign-off both count (CORR1's dout1[22] at 28.4 fF against 27.6 in run 22),
  # so they are added to the report in the list's own form.
  set capacitance_misses [sta::max_capacitance_violation_count]
  set handle [open $electrical]
  set listed [read $handle]
  close $handle
  set macro_misses {}
  foreach master $sram_masters {
    set handle [open $build/sram/${master}_TT_1p8V_25C.lib]
    if {![regexp {max_capacitance : ([0-9.]+)} [read $handle] - limit]} {
      error "timing_check: no capacitance limit in the view of $master"
    }
    close $handle
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] ne $master} continue
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set name [string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName]
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        set load [expr {[[get_nets -of_objects $pin] capacitance [sta::cmd_scene] max] * 1e12}]
        if {$load > $limit && [string first $name $listed] < 0} {
          lappend macro_misses [format "%s %.5f %.5f %.5f (VIOLATED)" $name $limit $load [expr {$limit - $load}]]
        }
      }
    }
  }
  if {[llength $macro_misses]} {
    set handle [open $electrical a]
    puts $handle "max capacitance\n\nPin Limit Cap Slack\n[join $macro_misses \n]"
    close $handle
    incr capacitance_misses [llength $macro_misses]
  }
  set handle [open $reports/$::env(CHECK_STAGE)_violators_$corner.txt w]
  puts $handle "setup [sta::endpoint_violation_count max] hold [sta::endpoint_violation_count min]\
    slew [sta::max_slew_violation_count] capacitance $capacitance_misses"
  close $handle
}
