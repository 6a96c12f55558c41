# Loads are in fF for each buffer level from the registers up, with 0.2 fF for each micron of
# spanning tree. A leaf of 80 fF keeps the slew at the registers near 120 ps at the typical corner.
# The two upper levels take 200 fF. At 300 fF their buffers took up to 0.70 ns at the slow corner
# and set the latest registers, and the balancing delayed every other branch to match.
set clock_wire_cap 0.20
set clock_tree_master sky130_fd_sc_hd__clkbuf_16
set clock_tree_inverter sky130_fd_sc_hd__clkinv_16
set clock_leaf_inverter sky130_fd_sc_hd__clkinv_8
set clock_tree_depth 5
set clock_tree_loads {80 250 200 200}
set clock_tree_counts {40 20 20 20}

# The two lowest levels are inverters, as are the top and the root. A clock gate must see the
# true clock, so it never hangs on level 0 or 1, and the two inverters below each gate restore
# the polarity for its registers.
set clock_tree_masters [list $clock_leaf_inverter $clock_tree_inverter $clock_tree_master $clock_tree_master]
set clock_top_load 350
set clock_top_pull 0.45

proc pin_capacitance {iterm} {
  global pin_capacitances
  set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
  if {![info exists pin_capacitances($key)]} {
    set pin_capacitances($key) 2.0
    set ports [get_lib_pins -quiet */$key]
    if {[llength $ports] > 0} {
      set pin_capacitances($key) [expr {[get_property [lindex $ports 0] capacitance] * 1000.0}]
    }
  }
  return $pin_capacitances($key)
}

proc sink_item {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm \
    [pin_capacitance $iterm]]
}

# spanning tree length in microns
proc wire_length {items} {
  set count [llength $items]
  if {$count < 2} {
    return 0.0
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set distance [lrepeat $count 1e18]
  lset distance 0 -1
  set last 0
  set total 0.0
  for {set step 1} {$step < $count} {incr step} {
    set best -1
    set best_distance 1e18
    set x0 [lindex $xs $last]
    set y0 [lindex $ys $last]
    for {set i 0} {$i < $count} {incr i} {
      set d [lindex $distance $i]
      if {$d < 0} continue
      set here [expr {abs([lindex $xs $i] - $x0) + abs([lindex $ys $i] - $y0)}]
      if {$here < $d} {
        set d $here
        lset distance $i $d
      }
      if {$d < $best_distance} {
        set best $i
        set best_distance $d
      }
    }
    set total [expr {$total + $best_distance}]
    lset distance $best -1
    set last $best
  }
  return [expr {[ord::dbu_to_microns 1] * $total}]
}

proc load_of {items} {
  global clock_wire_cap
  set load [expr {$clock_wire_cap * [wire_length $items]}]
  foreach item $items {
    set load [expr {$load + [lindex $item 3]}]
  }
  return $load
}

# Halves items {x y pin cap} along the longer side until each group fits the load and count.
proc split_groups {items load count} {
  if {[llength $items] == 1 || ([llength $items] <= $count && [load_of $items] <= $load)} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $load $count] \
                 [split_groups [lrange $sorted $half end] $load $count]]
}

# Groups of one level, cut to that level's load. Every level must shrink the tree, so items too
# far apart to share a driver within the load are paired anyway, and that stage is slower.
proc cut_level {items depth} {
  global clock_tree_loads clock_tree_counts
  set level [expr {min($depth, [llength $clock_tree_loads] - 1)}]
  set groups [split_groups $items [lindex $clock_tree_loads $level] [lindex $clock_tree_counts $level]]
  if {[llength $items] > 1 && [llength $groups] == [llength $items]} {
    set groups [split_groups $items 1e9 2]
  }
  return $groups
}

# Buffers that land on a macro are moved to its nearest edge.
proc free_location {x y} {
  global clock_tree_macros
  set margin [ord::microns_to_dbu 4]
  foreach box $clock_tree_macros {
    lassign $box x0 y0 x1 y1
    if {$x <= $x0 - $margin || $x >= $x1 + $margin || $y <= $y0 - $margin || $y >= $y1 + $margin} continue
    set moves [list [list [expr {$x0 - $margin - $x}] 0] [list [expr {$x1 + $margin - $x}] 0] \
      [list 0 [expr {$y0 - $margin - $y}]] [list 0 [expr {$y1 + $margin - $y}]]]
    set best [lindex [lsort -integer -index 2 [lmap move $moves {
      list {*}$move [expr {abs([lindex $move 0]) + abs([lindex $move 1])}]
    }]] 0]
    return [list [expr {$x + [lindex $best 0]}] [expr {$y + [lindex $best 1]}]]
  }
  return [list $x $y]
}

proc place_cell {inst x y} {
  lassign [free_location $x $y] x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
}

# One buffer for each group, driving the group's pins and placed at its centre.
proc drive_groups {groups master prefix} {
  global clock_tree_count
  set block [ord::get_db_block]
  set buffers {}
  foreach group $groups {
    set name "${prefix}_[incr clock_tree_count]"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set x 0
    set y 0
    foreach item $group {
      incr x [lindex $item 0]
      incr y [lindex $item 1]
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    place_cell $buffer $x $y
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    [$buffer findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]] connect $net
    foreach item $group {
      set iterm [lindex $item 2]
      $iterm disconnect
      $iterm connect $net
    }
    set input [$buffer findITerm A]
    lappend buffers [list $x $y $input [pin_capacitance $input]]
  }
  return $buffers
}

proc build_clock_tree {port root_location} {
  global clock_tree_master clock_tree_masters clock_tree_inverter clock_leaf_inverter clock_top_load clock_tree_macros
  global clock_tree_depth clock_top_pull
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $port] getNet]
  set clock_tree_macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend clock_tree_macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  set free {}
  set gates {}
  foreach iterm [$port_net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[string match *sdlclkp* [[[$iterm getInst] getMaster] getName]]} {
      lappend gates $iterm
    } else {
      lappend free [sink_item $iterm]
    }
  }

  # A clock gate takes the place of one buffer level. Its subtree is built first, and the gate
  # joins the free tree at the level that matches its depth, so that gated and free registers
  # sit below the same number of cells.
  array set joining {}
  set gate_depths {}
  foreach gate $gates {
    set gated_net [[[$gate getInst] findITerm GCLK] getNet]
    set items {}
    foreach iterm [$gated_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend items [sink_item $iterm]
      }
    }
    set gate_item [sink_item $gate]
    set origin [lrange $gate_item 0 1]

    # Below a gate the clock runs through a pair of inverters, leaves among the registers and a
    # second inverter beside the gate, so the gate itself only drives a short net. The gate drives
    # one such inverter or up to two buffers: each further inverter's 38 fF input slows the gate
    # by about 0.35 ns at the slow corner.
    set items [drive_groups [cut_level $items 0] $clock_leaf_inverter ${port}_gated0]
    foreach item $items {
      [lindex $item 2] connect $gated_net
    }
    set depth 1
    while {$depth == 1 || [llength $items] > 2 || ($depth == 2 && [llength $items] > 1)} {
      set master [expr {$depth == 1 ? $clock_tree_inverter : $clock_tree_master}]
      set items [drive_groups [split_groups $items $clock_top_load 1000] $master ${port}_gated$depth]
      foreach item $items {
        place_cell [[lindex $item 2] getInst] {*}$origin
        [lindex $item 2] connect $gated_net
      }
      set items [lmap item $items {lreplace $item 0 1 {*}$origin}]
      incr depth
    }
    incr depth
    if {$depth >= $clock_tree_depth} {
      error "clock gate [[$gate getInst] getName] needs a deeper tree"
    }
    lappend joining($depth) $gate_item
    dict incr gate_depths $depth
  }

  # free tree, taking in the gates of each depth
  set items $free
  for {set depth 0} {$depth < $clock_tree_depth - 1} {incr depth} {
    if {[info exists joining($depth)]} {
      set items [concat $items $joining($depth)]
    }
    set items [drive_groups [cut_level $items $depth] [lindex $clock_tree_masters $depth] ${port}_level$depth]
  }
  if {[info exists joining($depth)]} {
    set items [concat $items $joining($depth)]
  }

  # The top of the tree and the root at the pin are inverters. Both carry long wires, and an
  # inverter drives them in about half the time of a clock buffer.
  set top [drive_groups [split_groups $items $clock_top_load 1000] $clock_tree_inverter ${port}_top]
  set root [lindex [drive_groups [list $top] $clock_tree_inverter ${port}_root] 0 2]
  if {$root_location ne ""} {
    place_cell [$root getInst] {*}$root_location

    # The root net is much longer than any top net, so each top is drawn part of the way from
    # its group towards the root to even out the two stages.
    lassign $root_location root_x root_y
    foreach item $top {
      lassign $item x y iterm
      place_cell [$iterm getInst] [expr {round($x + $clock_top_pull * ($root_x - $x))}] \
        [expr {round($y + $clock_top_pull * ($root_y - $y))}]
    }
  }
  $root connect $port_net
  utl::report [format "clock tree %s: %d free sinks, %d gates, %d buffer levels, gates by depth: %s" \
    $port [llength $free] [llength $gates] $depth $gate_depths]
}

proc driver_pin {pin} {
  return [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction==output"]
}

proc clock_input {cell} {
  set pins [get_pins -of_objects $cell -filter "direction==input"]
  if {[llength $pins] == 1} {
    return $pins
  }
  return [get_pins -of_objects $cell -filter "is_clock"]
}

# Subtrees whose latest register is early get chains of delay cells at their input, from the top
# of the tree down, until every register is within about half a step of the target.
proc balance_clock_tree {clock target step master} {
  set block [ord::get_db_block]
  array set latest {}
  array set parent {}
  foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock"] {
    set arrival [get_property $pin arrival_max_rise]
    set child ""
    set driver [driver_pin $pin]
    while {[llength $driver] == 1} {
      set cell [get_cells -of_objects $driver]
      set name [get_full_name $cell]
      if {$child ne ""} {
        set parent($child) $name
      }
      if {[info exists latest($name)] && $latest($name) >= $arrival} break
      set latest($name) $arrival
      set child $name
      set driver [driver_pin [clock_input $cell]]
    }
  }

  set order {}
  foreach name [array names latest] {
    set depth 0
    for {set cell $name} {[info exists parent($cell)]} {set cell $parent($cell)} {
      incr depth
    }
    lappend order [list $name $depth]
  }
  set order [lsort -integer -index 1 $order]
  array set added {}
  set count 0
  foreach item $order {
    set name [lindex $item 0]
    set above 0.0
    set cell $name
    while {[info exists parent($cell)]} {
      set cell $parent($cell)
      set above [expr {$above + $added($cell)}]
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![string match ${clock}_* $name]} {
      set added($name) 0.0
      continue
    }

    # The last delay cell drives the input of the subtree, which on an inverter is up to 38 fF,
    # so it is slower than the cells chained ahead of it.
    set input [$inst findITerm A]
    set last [expr {$step + 0.006 * [pin_capacitance $input]}]
    set missing [expr {$target - $latest($name) - $above}]
    if {$missing < $last / 2} {
      set added($name) 0.0
      continue
    }
    set stages [expr {1 + max(0, round(($missing - $last) / $step))}]
    set added($name) [expr {$last + ($stages - 1) * $step}]
    set net [$input getNet]
    for {set stage 0} {$stage < $stages} {incr stage} {
      set delay_name ${clock}_delay_[incr ::clock_tree_count]
      set delay [odb::dbInst_create $block [[ord::get_db] findMaster $master] $delay_name]
      set box [$inst getBBox]
      place_cell $delay [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]
      [$delay findITerm A] connect $net
      set net [odb::dbNet_create $block ${delay_name}_clk]
      $net setSigType CLOCK
      [$delay findITerm X] connect $net
      incr count
    }
    $input disconnect
    $input connect $net
  }
  return $count
}
