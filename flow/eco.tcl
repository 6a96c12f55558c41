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
# Rounds 4 to 7 edit the clock tree (flow/eco_clock.tcl), and rounds 8 and 9 mend the timing
# that the new tree leaves. Round 10 speeds up the clock branches that are still late (in run 22
# rounds 4 to 9 left 207 clk_core pins after 3.5 ns, and a sizing round 10 changed nothing), and
# rounds 11 and 12 mend the timing after it. Run 20's round 3 left clk_core at 3.067 to 4.099 ns, clk_cfg at
# 2.607 to 3.708 ns and 14 clock pins over the slew limit at the typical corner. The clock
# rounds aim at a latest register by 3.40 ns and a window of 0.50 ns, 0.1 ns inside both
# targets, since the routes of the edited nets are not known when the edits are chosen.
# The same edits now run at global route (flow/grt_clock.tcl), 0.15 ns earlier, so that on a
# routed tree inside the aims these rounds find nothing to edit and route nothing.
# From round 4 on, clock nets may also use met2. With met3 and met4 only, the clock nets that a
# round routed again around the mouth of the gap between RES0 and CORR1, where those layers
# are full, came out up to 2.4 times as long (1,079 um against 2,580 um through the strip under
# RES0), and their registers 0.3 to 0.9 ns later (run 22).
# Rounds 1 to 7 are timed by the joint check with which run 22 made them, so that make rebuilds
# the same database; on those databases the check by corner finds three SRAM outputs over their
# capacitance limit, which the joint check missed (review row L16), and round 9 buffers them.
# A second tree and balance round after round 6 made the tree worse in run 22: a third
# inverter on the clk_core port net, which the SDC drives from a buf_4, made every register
# 0.2 ns later, and the balance round that followed left 914 registers after 3.5 ns against 82.
set rounds {
  {8_eco_1 0.0 0 0.02 {} 0 {} met3-met4 joint}
  {8_eco_2 0.15 0 0.02 {-skip_gate_cloning -skip_buffering -skip_buffer_removal} 1 {} met3-met4 joint}
  {8_eco_3 0.15 0 0.02 {-skip_gate_cloning -skip_buffering -skip_buffer_removal} 1 {} met3-met4 joint}
  {8_eco_4 0.15 0 0.02 {} 1 tree met2-met4 joint}
  {8_eco_5 0.15 0 0.02 {} 0 balance met2-met4 joint}
  {8_eco_6 0.15 0 0.02 {} 0 balance met2-met4 joint}
  {8_eco_7 0.15 0 0.02 {} 0 repeat met2-met4 joint}
  {8_eco_8 0.15 0 0.02 {-skip_gate_cloning -skip_buffering -skip_buffer_removal} 1 {} met2-met4 corners}
  {8_eco_9 0.15 0 0.02 {-skip_gate_cloning -skip_buffering -skip_buffer_removal} 1 {} met2-met4 corners}
  {8_eco_10 0.15 0 0.02 {} 0 late met2-met4 corners}
  {8_eco_11 0.15 0 0.02 {-skip_gate_cloning -skip_buffering -skip_buffer_removal} 1 {} met2-met4 corners}
  {8_eco_12 0.15 0 0.02 {-skip_gate_cloning -skip_buffering -skip_buffer_removal} 1 {} met2-met4 corners}
}
set clock_latest 3.40
set clock_window 0.50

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

# A joint check times both corners in one session. Otherwise each corner has a session of its
# own, their counts add up, and the slow corner's slew and capacitance report stands for the
# stage, since no fast-corner pin has missed a limit that the slow corner met.
proc check_timing {stage mode} {
  if {$mode eq "joint"} {
    run_openroad $::build/logs/timing_$stage.log $::flow/timing_check.tcl [list CHECK_STAGE=$stage]
    return [violators $stage]
  }
  set total {0 0 0 0}
  foreach corner {slow fast} {
    run_openroad $::build/logs/timing_${stage}_$corner.log $::flow/timing_check.tcl \
      [list CHECK_STAGE=$stage CHECK_CORNER=$corner]
    set handle [open $::reports/${stage}_violators_$corner.txt]
    lassign [read $handle] - setup - hold - slew - capacitance
    close $handle
    set total [lmap sum $total count [list $setup $hold $slew $capacitance] {expr {$sum + $count}}]
  }
  file copy -force $::reports/${stage}_electrical_slow.txt $::reports/${stage}_electrical.txt
  set handle [open $::reports/${stage}_violators.txt w]
  puts $handle "setup [lindex $total 0] hold [lindex $total 1] slew [lindex $total 2] capacitance [lindex $total 3]"
  close $handle
  return [violators $stage]
}

proc marker_count {drc_report} {
  set handle [open $drc_report]
  set markers [regexp -all -line {^violation type:} [read $handle]]
  close $handle
  return $markers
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
  lassign $spec stage setup_margin slew_margin hold_margin setup_options long_nets clock clock_layers check
  if {$round < $first} {
    set source $stage
    continue
  }
  if {$round == $first} {
    if {$round == 1} {
      set counts [check_timing $source joint]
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
  set markers [marker_count $reports/${source}_drc.rpt]
  puts "eco: $markers router markers on $source"
  if {$markers > 100} {
    break
  }
  if {$setup == 0 && $hold == 0 && $electrical == 0 && $clock eq ""} {
    continue
  }

  run_openroad $build/logs/eco_repair_$round.log $flow/eco_repair.tcl [list ECO_SOURCE=$source \
    ECO_STAGE=$stage ECO_SETUP=$setup ECO_HOLD=$hold ECO_ELECTRICAL=$electrical \
    ECO_SETUP_MARGIN=$setup_margin ECO_SLEW_MARGIN=$slew_margin ECO_HOLD_MARGIN=$hold_margin \
    ECO_SETUP_OPTIONS=$setup_options ECO_LONG_NETS=$long_nets ECO_CLOCK=$clock \
    ECO_CLOCK_LATEST=$clock_latest ECO_CLOCK_WINDOW=$clock_window ECO_CLOCK_LAYERS=$clock_layers]
  set handle [open $build/${stage}_changes.txt]
  set changes [string trim [read $handle]]
  close $handle
  if {$changes == 0} {
    puts "eco: round $round changed nothing"
    continue
  }

  # Should the router stop on a pin without an access point (DRT-1231), that pin's net
  # loses its wires as well and the router runs again.
  set extra_file $build/${stage}_extra_pins.txt
  close [open $extra_file w]
  set routed 0
  for {set attempt 1} {$attempt <= 4 && !$routed} {incr attempt} {
    set log $build/logs/${stage}_route_$attempt.log
    if {![catch {run_openroad $log $flow/eco_route.tcl [list ECO_STAGE=$stage ECO_CLOCK_LAYERS=$clock_layers]}]} {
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
  # A few markers that the route leaves are retried, twice at most, each retry in a session of
  # its own (flow/eco_retry.tcl). Over 40 the route is taken as it is, and the marker check at
  # the start of the next round judges it.
  for {set retry 1} {$retry <= 2} {incr retry} {
    set markers [marker_count $reports/${stage}_drc.rpt]
    if {$markers == 0 || $markers > 40} {
      break
    }
    puts "eco: round $round's route left $markers router markers, retry $retry"
    run_openroad $build/logs/${stage}_retry_$retry.log $flow/eco_retry.tcl \
      [list ECO_STAGE=$stage ECO_CLOCK_LAYERS=$clock_layers]
  }
  set counts [check_timing $stage $check]
  lassign $counts setup hold electrical
  puts "eco: after round $round, $setup setup and $hold hold endpoints miss,\
    $electrical pins over a slew or capacitance limit"
  set source $stage
}
file copy -force $build/$source.odb $build/8_eco.odb
puts "eco: 8_eco.odb is $source"
