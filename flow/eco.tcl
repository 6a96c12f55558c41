# The ECO stage mends the last misses of the routed database in place, in rounds. Each round
# reads the database that the one before left, with its parasitics extracted at sign-off's RC
# (flow/timing_check.tcl), repairs it (flow/eco_repair.tcl), routes the nets it touched again
# (flow/eco_route.tcl) and is timed afresh. Every step runs in a session of its own.
set build $::env(BUILD_DIR)
set reports $build/reports
set flow $::env(PROJECT_ROOT)/flow

# Each round: its database, the margins its repairs aim at (setup in ns, slew and capacitance
# in percent of the limit, hold in ns), the moves its setup repair may not make, and whether
# the nets that the round before left over a slew or capacitance limit get a buffer halfway
# (flow/eco_repair.tcl).
# Round 1 aims at the limits. In run 15e it changed 21 cells: its repair_timing reported
# +0.048 ns on the paths it had sized, which read -0.337 ns once routed and extracted, and the
# 35 diodes of its antenna round, added after repair_design, left 21 slew and capacitance
# misses on the long nets that carry them. Later rounds start from the round before. They size
# and swap pins only: with cloning and buffering allowed (run 15e2), a clone of lane 1's
# op_conj buffer went 326 um from its flop, whose sdfxtp_1 then drove 162 fF in 2.37 ns, and
# 87 endpoints missed by up to 1.80 ns. Their setup margin is 0.15 ns: run 18's round 1
# reported +0.030 ns and read -0.082 ns once routed, and on its database 9 endpoints lie within
# 0.15 ns, which sizing took to +0.115 ns with 10 cells in a trial; at 0.40 ns and a 20% slew
# margin its round 2 changed 205 cells and 1,257 nets, and its route had not finished after
# 180 minutes. The slew misses that a round leaves sit on a few long nets (three after run
# 18's round 1), which the halfway buffers mend, so repair_design keeps no margin.
set rounds {
  {8_eco_1 0.0 0 0.02 {} 0}
  {8_eco_2 0.15 0 0.02 {-skip_gate_cloning -skip_buffering -skip_buffer_removal} 1}
  {8_eco_3 0.15 0 0.02 {-skip_gate_cloning -skip_buffering -skip_buffer_removal} 1}
}

proc run_openroad {log script environment} {
  exec env {*}$environment openroad -exit -no_init -threads $::env(THREADS) -log $log $script \
    > /dev/null 2>@ stderr
}

proc violators {stage} {
  set handle [open $::reports/${stage}_violators.txt]
  lassign [read $handle] - setup - hold - slew - capacitance
  close $handle
  return [list $setup $hold [expr {$slew + $capacitance}]]
}

proc check_timing {stage} {
  run_openroad $::build/logs/timing_$stage.log $::flow/timing_check.tcl [list CHECK_STAGE=$stage]
  return [violators $stage]
}

# ECO_FIRST_ROUND restarts the stage at a later round, from what the earlier rounds left.
set first 1
if {[info exists ::env(ECO_FIRST_ROUND)]} {
  set first $::env(ECO_FIRST_ROUND)
}
set source 8_route
set round 0
foreach spec $rounds {
  incr round
  lassign $spec stage setup_margin slew_margin hold_margin setup_options long_nets
  if {$round < $first} {
    set source $stage
    continue
  }
  if {$round == $first} {
    if {$round == 1} {
      set counts [check_timing $source]
    } else {
      foreach file [list $build/$source.odb $build/${source}_slow.spef $build/${source}_fast.spef \
                      $reports/${source}_drc.rpt $reports/${source}_violators.txt] {
        if {![file exists $file]} {
          error "eco: round $round cannot start, $file is missing"
        }
      }
      set counts [violators $source]
    }
  }
  lassign $counts setup hold electrical
  puts "eco: round $round starts from $source: $setup setup and $hold hold endpoints miss,\
    $electrical pins over a slew or capacitance limit"

  # An ECO mends the last misses of a finished route. Over more than 100 router markers
  # the routing itself is not finished, and the database is taken as it is.
  set handle [open $reports/${source}_drc.rpt]
  set markers [regexp -all -line {^violation type:} [read $handle]]
  close $handle
  puts "eco: $markers router markers on $source"
  if {($setup == 0 && $hold == 0 && $electrical == 0) || $markers > 100} {
    break
  }

  run_openroad $build/logs/eco_repair_$round.log $flow/eco_repair.tcl [list ECO_SOURCE=$source \
    ECO_STAGE=$stage ECO_SETUP=$setup ECO_HOLD=$hold ECO_ELECTRICAL=$electrical \
    ECO_SETUP_MARGIN=$setup_margin ECO_SLEW_MARGIN=$slew_margin ECO_HOLD_MARGIN=$hold_margin \
    ECO_SETUP_OPTIONS=$setup_options ECO_LONG_NETS=$long_nets]

  # Should the router stop on a pin without an access point (DRT-1231), that pin's net
  # loses its wires as well and the router runs again.
  set extra_file $build/${stage}_extra_pins.txt
  close [open $extra_file w]
  set routed 0
  for {set attempt 1} {$attempt <= 4 && !$routed} {incr attempt} {
    set log $build/logs/${stage}_route_$attempt.log
    if {![catch {run_openroad $log $flow/eco_route.tcl [list ECO_STAGE=$stage]}]} {
      set routed 1
      break
    }
    set handle [open $log]
    set text [read $handle]
    close $handle
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
    if {$pins eq ""} {
      error "eco: the router stopped, see $log"
    }
    set handle [open $extra_file a]
    foreach {- pin} $pins {
      set pin [string map {\\ ""} $pin]
      puts "eco: route attempt $attempt stopped on $pin, whose net is routed again"
      puts $handle $pin
    }
    close $handle
  }
  if {!$routed} {
    error "eco: the router stopped on pins without access in four attempts"
  }
  set counts [check_timing $stage]
  lassign $counts setup hold electrical
  puts "eco: after round $round, $setup setup and $hold hold endpoints miss,\
    $electrical pins over a slew or capacitance limit"
  set source $stage
}
file copy -force $build/$source.odb $build/8_eco.odb
puts "eco: 8_eco.odb is $source"
