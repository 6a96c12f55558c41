# Detailed route stage: the first route of the global route, its antenna round, and after each a
# retry of the few markers that it may leave. Every step runs in a session of its own, as in
# the ECO stage (flow/eco.tcl), and each route stops after a fixed number of passes
# (flow/route_antennas.tcl), so that the stage ends with a database in a bounded time.
# DRT_FROM_CHECKPOINT=1 restarts the stage at the antenna round, from the database that the
# first route and its retries left (8_route_before_antennas.odb), as ECO_FIRST_ROUND does for
# the ECO.
set build $::env(BUILD_DIR)
set reports $build/reports
set flow $::env(PROJECT_ROOT)/flow
file mkdir $reports $build/logs

proc run_openroad {log script environment} {
  exec env {*}$environment openroad -exit -no_init -threads $::env(THREADS) -log $log $script \
    > /dev/null 2>@ stderr
}

proc marker_count {drc_report} {
  if {![file exists $drc_report]} {
    error "drt: $drc_report is missing"
  }
  set handle [open $drc_report]
  set markers [regexp -all -line {^violation type:} [read $handle]]
  close $handle
  return $markers
}

# Up to 100 markers left by a route are retried, twice at most, each retry in a session of its
# own (flow/eco_retry.tcl: the wires of the nets that the markers name are destroyed, the
# markers' spots obstructed and the nets routed again). With more the route is taken as it is.
proc retry_markers {stage} {
  for {set retry 1} {$retry <= 2} {incr retry} {
    set markers [marker_count $::reports/${stage}_drc.rpt]
    if {$markers == 0 || $markers > 100} {
      break
    }
    puts "drt: $stage holds $markers router markers, retry $retry"
    run_openroad $::build/logs/${stage}_retry_$retry.log $::flow/eco_retry.tcl \
      [list ECO_STAGE=$stage ECO_CLOCK_LAYERS=met3-met4]
  }
  set markers [marker_count $::reports/${stage}_drc.rpt]
  puts "drt: $stage holds $markers router markers"
  return $markers
}

if {[info exists ::env(DRT_FROM_CHECKPOINT)] && $::env(DRT_FROM_CHECKPOINT)} {
  puts "drt: restarted at the antenna round from 8_route_before_antennas.odb"
} else {
  run_openroad $build/logs/drt_first.log $flow/route_antennas.tcl [list DRT_STEP=first]
  retry_markers 8_route_before_antennas
}
run_openroad $build/logs/drt_antennas.log $flow/route_antennas.tcl [list DRT_STEP=antennas]
set markers [retry_markers 8_route]
if {$markers > 0} {
  puts "drt: 8_route.odb is written with $markers router markers, which the ECO stage takes up to 100"
}
