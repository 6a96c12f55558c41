# Clock tree edits of an ECO round (flow/eco_repair.tcl), judged on the source's extracted
# parasitics at the slow corner, and of the clock rounds at global route (flow/grt_clock.tcl),
# judged on global-route estimates. The tree is built on placement estimates (flow/cts.tcl), and
# on run 20's routed database clk_core reached 3.067 to 4.099 ns and clk_cfg 2.607 to 3.708 ns.
# A tree round (ECO_CLOCK=tree) mends the two causes found there:
#  - a tree cell placed at a macro's edge far from both its driver and its loads (a clk_cfg
#    level-1 inverter at RES0's top edge, between a driver and a load at its bottom edge) is
#    moved beside its driver;
#  - a tree cell whose routed load gave it an output slew over 0.40 ns (a gated level-1 inverter
#    at 0.65 ns, whose leaves then broke the 150 ps clock slew limit at the typical corner, and
#    the root at 0.56 ns) gets a twin beside it, which drives one of two groups of its loads
#    split by position.
# A balance round (ECO_CLOCK=balance) then moves registers into the window on the new tree:
#  - a balancing delay cell on a late branch is taken out where the branch's earliest register
#    stays in the window (one of 0.877 ns sat behind a 0.51 ns slew);
#  - a leaf inverter on a late branch is driven by a nearer level-1 inverter of its clock;
#  - an early subtree gets delay cells at its input.
# A repeat round (ECO_CLOCK=repeat) buffers long leaf-level nets halfway (below).
# Only late subtrees are sped up, so that early branches do not move further from the rest.
# flow/grt_clock.tcl sources this file once a round in one session: arrivals are read afresh.
array unset below_cache
set clock_latest $::env(ECO_CLOCK_LATEST)
set clock_earliest [expr {$clock_latest - $::env(ECO_CLOCK_WINDOW)}]
set clock_slew_limit 0.40
set clock_input_slew 0.55
set clock_detour [ord::microns_to_dbu 300]
set clock_block [ord::get_db_block]

# register clock pins as make measure reads them
set register_arrival [dict create]
set latest_register [dict create]
foreach clock {clk_core clk_cfg} {
  dict set latest_register $clock 0.0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    dict set register_arrival [sta::sta_to_db_pin $pin] $arrival
    dict set latest_register $clock [expr {max([dict get $latest_register $clock], $arrival)}]
  }
}

proc tree_cell {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sky130_fd_sc_hd__clkbuf_* $master] || [string match sky130_fd_sc_hd__clkinv_* $master]}]
}

proc clock_gate {inst} {
  return [string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]
}

proc signal_pin {inst direction} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {$direction eq "output" && [$iterm isOutputSignal]} { return $iterm }
    if {$direction eq "input" && [$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  return ""
}

proc sta_pin {iterm} {
  return [get_pins [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
}

proc pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}

# register arrivals below a clock net, through tree cells and clock gates
proc arrivals_below {net} {
  global register_arrival below_cache
  set name [$net getName]
  if {[info exists below_cache($name)]} { return $below_cache($name) }
  set found {}
  foreach iterm [net_loads $net] {
    if {[dict exists $register_arrival $iterm]} {
      lappend found [dict get $register_arrival $iterm]
      continue
    }
    set inst [$iterm getInst]
    if {[tree_cell $inst] || [clock_gate $inst]} {
      set output [signal_pin $inst output]
      if {$output ne "" && [$output getNet] ne "NULL"} {
        lappend found {*}[arrivals_below [$output getNet]]
      }
    }
  }
  set below_cache($name) $found
  return $found
}

proc driver_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [list [pin_point $iterm] [$iterm getInst]] }
  }
  foreach bterm [$net getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] ""]
  }
  return {}
}

# two groups of loads by position, seeded with the two loads farthest apart
proc split_loads {loads} {
  set points [lmap iterm $loads {pin_point $iterm}]
  set seeds {0 1}
  set farthest -1
  for {set i 0} {$i < [llength $points]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $points]} {incr j} {
      set d [distance [lindex $points $i] [lindex $points $j]]
      if {$d > $farthest} {
        set farthest $d
        set seeds [list $i $j]
      }
    }
  }
  set centres [list [lindex $points [lindex $seeds 0]] [lindex $points [lindex $seeds 1]]]
  for {set pass 0} {$pass < 10} {incr pass} {
    set groups {{} {}}
    foreach iterm $loads point $points {
      set side [expr {[distance $point [lindex $centres 0]] <= [distance $point [lindex $centres 1]] ? 0 : 1}]
      lset groups $side [concat [lindex $groups $side] [list $iterm]]
    }
    if {[llength [lindex $groups 0]] == 0 || [llength [lindex $groups 1]] == 0} break
    set centres [lmap group $groups {
      set sx 0
      set sy 0
      foreach iterm $group {
        lassign [pin_point $iterm] x y
        incr sx $x
        incr sy $y
      }
      list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]
    }]
  }
  return $groups
}

# cells to legalize, and nets to route again
proc mark_edited {inst} {
  global clock_edited
  if {[lsearch -exact $clock_edited $inst] < 0} { lappend clock_edited $inst }
}

proc mark_net {net} {
  global clock_nets
  if {[$net getWire] ne "NULL"} { dict set clock_nets [$net getName] $net }
}

# a copy of a tree cell beside it, on the same input, which takes the given loads
proc make_twin {inst input output suffix loads} {
  global clock_block
  set name [$inst getName]_$suffix
  for {set copy 2} {[$clock_block findInst $name] ne "NULL"} {incr copy} {
    set name [$inst getName]_$suffix$copy
  }
  set twin [odb::dbInst_create $clock_block [$inst getMaster] $name]
  $twin setOrient [$inst getOrient]
  $twin setLocation {*}[$inst getLocation]
  $twin setPlacementStatus PLACED
  set net [odb::dbNet_create $clock_block ${name}_clk]
  $net setSigType CLOCK
  [$twin findITerm [[$input getMTerm] getName]] connect [$input getNet]
  [$twin findITerm [[$output getMTerm] getName]] connect $net
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  mark_edited $twin
  mark_net [$input getNet]
  mark_net [$output getNet]
  return $name
}

# the tree cells, with their nets and timing, before any edit
set tree {}
foreach inst [$clock_block getInsts] {
  if {![tree_cell $inst]} continue
  set output [signal_pin $inst output]
  set input [signal_pin $inst input]
  if {$output eq "" || $input eq "" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
  set below [arrivals_below [$output getNet]]
  if {![llength $below]} continue
  set pin [sta_pin $output]
  lappend tree [list $inst $input $output [tcl::mathfunc::min {*}$below] [tcl::mathfunc::max {*}$below] \
    [get_property $pin slew_max] [get_property $pin arrival_max_rise] [get_property [sta_pin $input] arrival_max_rise]]
}
utl::report "eco_clock: [llength $tree] tree cells, registers due by $clock_latest ns and from $clock_earliest ns"

# cells far off the way from their driver to their loads
set moved 0
set twins 0
set removed 0
set rules [expr {$::env(ECO_CLOCK) eq "tree" ? $tree : {}}]
foreach entry $rules {
  lassign $entry inst input output earliest latest slew
  if {$latest <= $clock_latest || [string match *_delay* [$inst getName]]} continue
  lassign [driver_point [$input getNet]] source driver
  if {$driver eq ""} continue
  set here [pin_point $output]
  set via 0
  set direct 0
  foreach load [net_loads [$output getNet]] {
    set point [pin_point $load]
    set via [expr {max($via, [distance $source $here] + [distance $here $point])}]
    set direct [expr {max($direct, [distance $source $point])}]
  }
  if {$via - $direct <= $clock_detour} continue
  lassign [$driver getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  mark_edited $inst
  mark_net [$input getNet]
  mark_net [$output getNet]
  incr moved
  utl::report [format "eco_clock: %s moved beside its driver %s, longest path %.0f um against %.0f um direct,\
    registers %.3f to %.3f ns" [$inst getName] [$driver getName] [ord::dbu_to_microns $via] \
    [ord::dbu_to_microns $direct] $earliest $latest]
}

# twins for cells with a slow output
foreach entry $rules {
  lassign $entry inst input output earliest latest slew
  if {$latest <= $clock_latest || $slew <= $clock_slew_limit || [lsearch -exact $clock_edited $inst] >= 0} continue
  set loads [net_loads [$output getNet]]
  if {[llength $loads] < 2} continue
  lassign [split_loads $loads] near far
  if {![llength $near] || ![llength $far]} continue
  set name [make_twin $inst $input $output twin $far]
  incr twins
  utl::report [format "eco_clock: %s (%.3f ns slew) gets %s for %d of its %d loads, registers %.3f to %.3f ns" \
    [$inst getName] $slew $name [llength $far] [llength $loads] $earliest $latest]
}

# Early subtrees get delay cells at their input, from the top of the tree down, where the
# subtree's latest register stays in time. A subtree that spans more than the window is
# balanced below. Clock gates keep their inputs, and their subtrees are balanced below them.
set delay_step 0.25
set inserted 0
set delay_names 0
proc balance_net {net above} {
  global clock_earliest clock_latest delay_step inserted delay_names clock_block
  foreach load [net_loads $net] {
    set inst [$load getInst]
    if {[clock_gate $inst]} {
      set output [signal_pin $inst output]
      if {$output ne "" && [$output getNet] ne "NULL"} { balance_net [$output getNet] $above }
      continue
    }
    if {![tree_cell $inst]} continue
    set output [signal_pin $inst output]
    if {$output eq "" || [$output getNet] eq "NULL"} continue
    set below [arrivals_below [$output getNet]]
    if {![llength $below]} continue
    set earliest [expr {[tcl::mathfunc::min {*}$below] + $above}]
    set latest [expr {[tcl::mathfunc::max {*}$below] + $above}]
    if {$earliest >= $clock_earliest} continue
    set stages [expr {int(ceil(($clock_earliest + 0.05 - $earliest) / $delay_step))}]
    if {$latest + $stages * $delay_step > $clock_latest} {
      balance_net [$output getNet] $above
      continue
    }
    set prefix [lindex [regexp -inline {^(clk_[a-z]+)_} [$inst getName]] 1]
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_4]
    set chain_net $net
    for {set stage 0} {$stage < $stages} {incr stage} {
      set name ${prefix}_eco_delay_[incr delay_names]
      while {[$clock_block findInst $name] ne "NULL"} { set name ${prefix}_eco_delay_[incr delay_names] }
      set delay [odb::dbInst_create $clock_block $master $name]
      $delay setLocation {*}[$inst getLocation]
      $delay setPlacementStatus PLACED
      [$delay findITerm A] connect $chain_net
      set chain_net [odb::dbNet_create $clock_block ${name}_clk]
      $chain_net setSigType CLOCK
      [$delay findITerm X] connect $chain_net
      mark_edited $delay
      incr inserted
    }
    mark_net $net
    $load disconnect
    $load connect $chain_net
    utl::report [format "eco_clock: %s gets %d delay cells, registers at %.3f to %.3f ns" [$inst getName] $stages \
      $earliest $latest]
  }
}

# A leaf inverter on a late branch is driven instead by the nearest ungated level-1 inverter of
# its clock whose registers are in time, when that one is nearer than its own driver.
set redriven 0
if {$::env(ECO_CLOCK) eq "balance"} {
  set destroyed [dict create]
  set level1 {}
  foreach entry $tree {
    lassign $entry inst input output earliest latest
    if {[regexp {^clk_[a-z]+_level1_} [$inst getName]] && $latest <= $clock_latest - 0.05} {
      lappend level1 [list $inst $output]
    }
  }
  foreach entry $tree {
    lassign $entry inst input output earliest latest
    if {![regexp {^(clk_[a-z]+)_level0_} [$inst getName]] || $latest <= $clock_latest} continue
    lassign [driver_point [$input getNet]] - driver
    if {$driver eq "" || ![regexp {^clk_[a-z]+_level1_} [$driver getName]]} continue
    set here [pin_point $input]
    set current [distance $here [pin_point [signal_pin $driver output]]]
    set best ""
    set best_distance $current
    foreach candidate $level1 {
      lassign $candidate other other_output
      if {[string range [$other getName] 0 6] ne [string range [$inst getName] 0 6]} continue
      set d [distance $here [pin_point $other_output]]
      if {$d < $best_distance - [ord::microns_to_dbu 200]} {
        set best $candidate
        set best_distance $d
      }
    }
    if {$best eq ""} continue
    lassign $best other other_output
    set candidate_latest [tcl::mathfunc::max {*}[arrivals_below [$other_output getNet]]]
    foreach load [net_loads [$output getNet]] {
      if {[dict exists $register_arrival $load]} { dict set register_arrival $load $candidate_latest }
    }
    array unset below_cache
    mark_net [$input getNet]
    mark_net [$other_output getNet]
    set old_net [$input getNet]
    $input disconnect
    $input connect [$other_output getNet]
    if {![llength [net_loads $old_net]] && [lsearch -exact $clock_edited $driver] < 0} {
      dict unset clock_nets [$old_net getName]
      if {[$old_net getWire] ne "NULL"} { odb::dbWire_destroy [$old_net getWire] }
      foreach iterm [$driver getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { mark_net [$iterm getNet] }
      }
      utl::report "eco_clock: [$driver getName] drives nothing now and is taken out"
      dict set destroyed $driver 1
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old_net
    }
    incr redriven
    utl::report [format "eco_clock: %s (registers at %.3f ns) moves from %s to %s, %.0f um against %.0f um" \
      [$inst getName] $latest [$driver getName] [$other getName] [ord::dbu_to_microns $best_distance] \
      [ord::dbu_to_microns $current]]
  }

  # delay cells on late branches, from the top of the tree down
  set shift [dict create]
  foreach entry [lsort -real -index 7 $tree] {
    lassign $entry inst input output - - slew out_arrival in_arrival
    if {[dict exists $destroyed $inst]} continue
    if {![string match *_delay* [$inst getName]] || [[$inst getMaster] getName] ne "sky130_fd_sc_hd__clkbuf_4"} continue
    set below [arrivals_below [$output getNet]]
    if {![llength $below]} continue
    set earliest [tcl::mathfunc::min {*}$below]
    set latest [tcl::mathfunc::max {*}$below]
    set above 0.0
    set cell $inst
    while {$cell ne ""} {
      if {[dict exists $shift [$cell getName]]} {
        set above [dict get $shift [$cell getName]]
        break
      }
      set cell_input [signal_pin $cell input]
      if {$cell_input eq ""} break
      lassign [driver_point [$cell_input getNet]] - cell
      if {$cell ne "" && ![tree_cell $cell] && ![clock_gate $cell]} break
    }
    set saving [expr {$out_arrival - $in_arrival}]
    if {$latest - $above <= $clock_latest || $earliest - $above - $saving < $clock_earliest} continue
    set in_net [$input getNet]
    set out_net [$output getNet]
    mark_net $in_net
    foreach load [net_loads $out_net] {
      $load disconnect
      $load connect $in_net
      dict set shift [[$load getInst] getName] [expr {$above + $saving}]
    }
    utl::report [format "eco_clock: %s taken out, %.3f ns earlier for registers at %.3f to %.3f ns" \
      [$inst getName] $saving [expr {$earliest - $above}] [expr {$latest - $above}]]
    dict unset clock_nets [$out_net getName]
    if {[$out_net getWire] ne "NULL"} { odb::dbWire_destroy [$out_net getWire] }
    array unset below_cache [$out_net getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
    incr removed
  }

  # The window's lower edge follows the clock's latest register where that comes before the
  # aim, so that a tree whose spread is already inside the window gets no delay cells. Run 24b's
  # clk_core came at 2.651 to 3.080 ns at global route; against a window from 2.75 ns, 36 delay
  # cells took it to 2.587 to 3.345 ns, and the second balance round left 2.725 to 3.292 ns.
  foreach port {clk_core clk_cfg} {
    set clock_earliest [expr {min($clock_latest, [dict get $latest_register $port]) - $::env(ECO_CLOCK_WINDOW)}]
    utl::report [format "eco_clock: %s's subtrees with registers before %.3f ns may get delay cells" \
      $port $clock_earliest]
    balance_net [[$clock_block findBTerm $port] getNet] 0.0
  }
}
# Leaves whose inputs come down a long wire with a slow edge get a buffer, which drives them.
# Twins halve a driver's load but not the wire's resistance: after round 4 the far end
# of clk_core_gated1_150's 900 um net still gave its leaves 0.198 ns of output slew at tt.
# The buffer stands halfway between the net's driver and those leaves' centre. Among the leaves
# (run 22's round 7) it took the far end's slow edge and was moved halfway by round 10 (run 23);
# on run 24b's global route a repeater among the leaves of clk_core_gated1_156's 1,079 um net
# made them 0.21 ns later (3.290 ns), and one halfway 0.17 ns (3.248 ns).
set repeaters 0
if {$::env(ECO_CLOCK) eq "repeat"} {
  set far [dict create]
  foreach entry $tree {
    lassign $entry inst input output
    if {![regexp {^clk_[a-z]+_(level0|gated0)_} [$inst getName]]} continue
    set slew [get_property [sta_pin $input] slew_max]
    if {$slew <= $clock_input_slew} continue
    dict lappend far [[$input getNet] getName] $input
    utl::report [format "eco_clock: %s input slew %.3f ns" [$inst getName] $slew]
  }
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
  dict for {name inputs} $far {
    set net [$clock_block findNet $name]
    set sx 0
    set sy 0
    foreach input $inputs {
      lassign [pin_point $input] x y
      incr sx $x
      incr sy $y
    }
    lassign [driver_point $net] source
    lassign [point_outside_macros [expr {([lindex $source 0] + $sx / [llength $inputs]) / 2}] \
      [expr {([lindex $source 1] + $sy / [llength $inputs]) / 2}] [ord::microns_to_dbu 2.0]] x y
    set buffer_name ${name}_repeater
    set buffer [odb::dbInst_create $clock_block $master $buffer_name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set new_net [odb::dbNet_create $clock_block ${buffer_name}_clk]
    $new_net setSigType CLOCK
    [$buffer findITerm X] connect $new_net
    foreach input $inputs {
      $input disconnect
      $input connect $new_net
    }
    mark_edited $buffer
    mark_net $net
    incr repeaters
    utl::report [format "eco_clock: %s gets %s for %d leaves at %.1f %.1f um" $name $buffer_name \
      [llength $inputs] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
}
# A late round (ECO_CLOCK=late) mends the branches that the rounds before leave late. After
# run 22's round 9, 207 clk_core pins came after 3.5 ns, up to 4.008 ns, on three causes:
#  - CORR3's clk0 is clocked alone by a leaf inverter at the top of the gap between RES1 and
#    CORR3, whose wire from its level-1 inverter is routed round the gap's full mouth (1,667 to
#    1,993 um for 490 um apart). A repeater did not help there: round 7's, placed beside the
#    leaf, made the pin 0.17 ns later (3.841 to 4.008 ns), and run 23's first trial of this
#    round, which moved it halfway and gave it a twin of the level-1 inverter, made it 4.073 ns,
#    the twin's input slowing the level-2 buffer's 47 other registers by 0.04 ns. Such a leaf, which clocks one macro pin alone and
#    is late, is fed from above instead: from the lowest ancestor whose output comes at least
#    feed_delay before clock_latest, through one new cell of the chain's polarity beside that
#    ancestor, and a cell that then drives nothing is taken out. feed_delay bounds the new cell,
#    its long wire and the leaf. In run 23's second trial a clkinv_16 fed CORR3's clk0 from
#    level3_1772's output, 0.50 ns after it; the pin came at 2.854 ns, before the window, and
#    the clkinv_16's input raised level3_1772's slew from 0.177 to 0.235 ns, which put 24 pins
#    of its other branches after 3.5 ns. The new cell is therefore a size 8, with half the input
#    load and a slower edge into the long wire. A clock gate above the leaf ends the search,
#    since its registers take their enable from it.
#  - a tree cell with a slow output fed its latest branches along with the rest: the position
#    split of round 4 left the factor clock's twin clkbuf_16 with eight loads and 0.515 ns of
#    output slew, and its three latest branches at 3.64 to 3.74 ns. Such a cell, where the
#    clock port does not drive it and this round has not already changed its loads, gets a
#    twin beside it for its late loads within clock_detour of it (those whose registers come
#    after clock_latest, or the later half of them where all its loads are late). In run 23's
#    first trial this took the factor clock's three late branches to 3.343 to 3.471 ns;
#  - round 7 placed its repeaters among their leaves, at the far end of wires of 820 to 880 um
#    whose slow edge (0.49 to 0.56 ns) gave each repeater 0.47 to 0.52 ns of delay. The
#    repeater of a late branch that stands more than clock_detour from its driver moves halfway
#    between the driver and the centre of its loads, so that each half of the wire is about
#    half as long.
# The antenna diodes of a clock net that the round routes again move beside the net's driver:
# they stand where the old wire ran, and a diode left at CORR3's clk0 kept the level-1
# inverter's wire at 1,922 um after its far load had gone. The antenna step after the route adds
# the diodes that the new wires need. A diode is never taken out: repair_antennas names a new
# diode ANTENNA_ and the count of diodes plus one, so that with one taken out the name is
# taken, and it stopped with signal 11 (dbInst::getBBox in setDiodeLoc) on the first diode.
# A third inverter on the clk_core port net made every register 0.2 ns later (run 22), so cells
# that the port drives get no twin here.
set feed_delay 1.0
proc load_latest {load} {
  global register_arrival
  if {[dict exists $register_arrival $load]} { return [dict get $register_arrival $load] }
  set inst [$load getInst]
  if {[tree_cell $inst] || [clock_gate $inst]} {
    set output [signal_pin $inst output]
    if {$output ne "" && [$output getNet] ne "NULL"} {
      set below [arrivals_below [$output getNet]]
      if {[llength $below]} { return [tcl::mathfunc::max {*}$below] }
    }
  }
  return ""
}
proc inverting {inst} {
  return [string match sky130_fd_sc_hd__clkinv_* [[$inst getMaster] getName]]
}
# the tree cells above a pin, nearest first, up to the clock port or a clock gate
proc cells_above {iterm} {
  set cells {}
  while {1} {
    lassign [driver_point [$iterm getNet]] - driver
    if {$driver eq "" || ![tree_cell $driver]} break
    lappend cells $driver
    set iterm [signal_pin $driver input]
    if {$iterm eq ""} break
  }
  return $cells
}
# a tree cell's output arrival for the clock's rising edge, late
proc rising_arrival {inst} {
  set inversions 0
  foreach cell [concat [list $inst] [cells_above [signal_pin $inst input]]] {
    if {[inverting $cell]} { incr inversions }
  }
  set pin [sta_pin [signal_pin $inst output]]
  return [get_property $pin [expr {$inversions % 2 ? "arrival_max_fall" : "arrival_max_rise"}]]
}
proc drives_nothing {net} {
  foreach iterm [net_loads $net] {
    if {![string match *diode* [[[$iterm getInst] getMaster] getName]]} { return 0 }
  }
  return 1
}
set late_twins 0
set halfway 0
set fed 0
set diodes 0
if {$::env(ECO_CLOCK) eq "late"} {
  set destroyed [dict create]
  foreach entry $tree {
    lassign $entry inst input output earliest latest
    if {$latest <= $clock_latest || ![regexp {^clk_[a-z]+_(level0|gated0)_} [$inst getName]]} continue
    set loads [net_loads [$output getNet]]
    if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isBlock]} continue
    set above [cells_above $input]
    set below_ancestor 0
    set chosen ""
    foreach cell $above {
      if {[llength [[[signal_pin $cell input] getNet] getBTerms]] > 0} break
      set arrival [rising_arrival $cell]
      if {$arrival + $feed_delay <= $clock_latest} {
        set chosen $cell
        break
      }
      if {[inverting $cell]} { incr below_ancestor }
    }
    if {$chosen eq ""} continue
    set master [[ord::get_db] findMaster [expr {$below_ancestor % 2 ? "sky130_fd_sc_hd__clkinv_8" : "sky130_fd_sc_hd__clkbuf_8"}]]
    set name [$inst getName]_feed
    set cell [odb::dbInst_create $clock_block $master $name]
    $cell setLocation {*}[$chosen getLocation]
    $cell setPlacementStatus PLACED
    set source_net [[signal_pin $chosen output] getNet]
    [$cell findITerm A] connect $source_net
    set net [odb::dbNet_create $clock_block ${name}_clk]
    $net setSigType CLOCK
    [$cell findITerm [expr {[inverting $cell] ? "Y" : "X"}]] connect $net
    set old_net [$input getNet]
    lassign [driver_point $old_net] - old_driver
    $input disconnect
    $input connect $net
    mark_edited $cell
    mark_net $source_net
    mark_net $old_net
    # drivers that now feed nothing, up the old chain
    while {$old_driver ne "" && [tree_cell $old_driver] && [drives_nothing $old_net]} {
      set old_input [signal_pin $old_driver input]
      set next_net [$old_input getNet]
      lassign [driver_point $next_net] - next_driver
      foreach iterm [net_loads $old_net] {
        $iterm disconnect
        $iterm connect $next_net
      }
      dict unset clock_nets [$old_net getName]
      if {[$old_net getWire] ne "NULL"} { odb::dbWire_destroy [$old_net getWire] }
      utl::report "eco_clock: [$old_driver getName] drives nothing now and is taken out"
      dict set destroyed $old_driver 1
      odb::dbInst_destroy $old_driver
      odb::dbNet_destroy $old_net
      mark_net $next_net
      set old_net $next_net
      set old_driver $next_driver
    }
    incr fed
    utl::report [format "eco_clock: %s (registers at %.3f ns) is fed by %s (%s) from %s, whose output comes at %.3f ns" \
      [$inst getName] $latest $name [$master getName] [$chosen getName] [rising_arrival $chosen]]
  }
  foreach entry $tree {
    lassign $entry inst input output earliest latest slew
    if {[dict exists $destroyed $inst]} continue
    if {$latest <= $clock_latest || $slew <= $clock_slew_limit} continue
    if {[llength [[$input getNet] getBTerms]] > 0 || [dict exists $clock_nets [[$output getNet] getName]]} continue
    set here [pin_point $output]
    set ranked {}
    set count 0
    foreach load [net_loads [$output getNet]] {
      set load_late [load_latest $load]
      if {$load_late eq ""} continue
      incr count
      if {[distance $here [pin_point $load]] <= $clock_detour} { lappend ranked [list $load $load_late] }
    }
    if {$count < 2} continue
    set ranked [lsort -real -decreasing -index 1 $ranked]
    set late {}
    foreach item $ranked {
      if {[lindex $item 1] > $clock_latest} { lappend late [lindex $item 0] }
    }
    if {[llength $late] == $count} {
      set late [lrange $late 0 [expr {$count / 2 - 1}]]
    }
    if {![llength $late]} continue
    set name [make_twin $inst $input $output late $late]
    incr late_twins
    utl::report [format "eco_clock: %s (%.3f ns slew) gets %s for its %d late loads of %d, registers %.3f to %.3f ns" \
      [$inst getName] $slew $name [llength $late] $count $earliest $latest]
  }
  foreach entry $tree {
    lassign $entry inst input output earliest latest
    if {[dict exists $destroyed $inst]} continue
    if {$latest <= $clock_latest || ![string match *_repeater [$inst getName]]} continue
    lassign [driver_point [$input getNet]] source driver
    if {$driver eq ""} continue
    set here [pin_point $input]
    if {[distance $source $here] <= $clock_detour} continue
    set loads [net_loads [$output getNet]]
    if {![llength $loads]} continue
    set sx 0
    set sy 0
    foreach load $loads {
      lassign [pin_point $load] x y
      incr sx $x
      incr sy $y
    }
    set cx [expr {$sx / [llength $loads]}]
    set cy [expr {$sy / [llength $loads]}]
    lassign [point_outside_macros [expr {([lindex $source 0] + $cx) / 2}] [expr {([lindex $source 1] + $cy) / 2}] \
      [ord::microns_to_dbu 2.0]] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    mark_edited $inst
    mark_net [$input getNet]
    mark_net [$output getNet]
    incr halfway
    utl::report [format "eco_clock: %s moves halfway to %.1f %.1f um, %.0f um from its driver %s,\
      registers %.3f to %.3f ns" [$inst getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
      [ord::dbu_to_microns [distance $source $here]] [$driver getName] $earliest $latest]
  }
  dict for {name net} $clock_nets {
    lassign [driver_point $net] - driver
    if {$driver eq ""} continue
    foreach iterm [net_loads $net] {
      set diode [$iterm getInst]
      if {![string match *diode* [[$diode getMaster] getName]]} continue
      $diode setLocation {*}[$driver getLocation]
      $diode setPlacementStatus PLACED
      mark_edited $diode
      incr diodes
    }
  }
}
utl::report "eco_clock: $moved cells moved, $twins twins, $removed delay cells taken out, $redriven leaves driven anew,\
  $inserted delay cells added, $repeaters repeaters, $fed leaves fed from above, $late_twins twins for late loads,\
  $halfway repeaters moved halfway, $diodes diodes moved beside their drivers"
