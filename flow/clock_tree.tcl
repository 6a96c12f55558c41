# Clock tree of four fanout levels under a root at the middle of the channel. Groups are cut by
# recursive halving of their sinks' positions, and each group's buffer stands at its centre.
# Free registers hang on leaf buffers, clock gates directly on the second level, and a gate with
# more registers than one leaf serves drives leaf buffers of its own from the first level, so that
# every register sits four or five cells below the root.

proc sink_location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Splits items {x y payload} into groups of at most size items, halving along the longer side.
proc split_groups {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $size] \
                 [split_groups [lrange $sorted $half end] $size]]
}

proc centre_of {group} {
  set x 0
  set y 0
  foreach item $group {
    incr x [lindex $item 0]
    incr y [lindex $item 1]
  }
  return [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
}

# One buffer for each group, driving the group's pins and placed at its centre.
proc drive_groups {groups master prefix} {
  global clock_tree_count
  set block [ord::get_db_block]
  set buffers {}
  foreach group $groups {
    set name "${prefix}_[incr clock_tree_count]"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    lassign [centre_of $group] x y
    $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth] / 2}] $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    foreach item $group {
      set iterm [lindex $item 2]
      $iterm disconnect
      $iterm connect $net
    }
    lappend buffers [list $x $y [$buffer findITerm A]]
  }
  return $buffers
}

proc build_clock_tree {port root_location} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $port] getNet]
  set leaf_size 20
  set gate_size 16
  set branch_size 10
  set trunk_size 8

  # sinks of the free net: registers and macros, and clock gates
  set free {}
  set gates {}
  foreach iterm [$port_net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [sink_location $iterm] x y
    if {[string match *sdlclkp* [[[$iterm getInst] getMaster] getName]]} {
      lappend gates [list $x $y $iterm]
    } else {
      lappend free [list $x $y $iterm]
    }
  }

  # leaves of the free registers and of the gates
  set second [drive_groups [split_groups $free $leaf_size] sky130_fd_sc_hd__clkbuf_8 ${port}_leaf]
  set first {}
  set top {}
  set at_root {}
  foreach gate $gates {
    set gated_net [[[[lindex $gate 2] getInst] findITerm GCLK] getNet]
    set gated {}
    foreach iterm [$gated_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend gated [concat [sink_location $iterm] [list $iterm]]
      }
    }
    if {[llength $gated] <= $gate_size} {
      lappend second $gate
      continue
    }
    # A gate with up to ten leaves drives them itself and hangs on a spine. A larger one drives
    # one buffer beside it, which carries the gate's branches, and hangs on the root.
    set leaves [drive_groups [split_groups $gated $leaf_size] sky130_fd_sc_hd__clkbuf_8 ${port}_gated_leaf]
    if {[llength $leaves] <= $branch_size} {
      foreach leaf $leaves {
        [lindex $leaf 2] connect $gated_net
      }
      lappend first $gate
      continue
    }
    set branches [drive_groups [split_groups $leaves $branch_size] sky130_fd_sc_hd__clkbuf_16 ${port}_gated_branch]
    set local_pin [lindex [drive_groups [list $branches] sky130_fd_sc_hd__clkbuf_16 ${port}_gated_root] 0 2]
    [$local_pin getInst] setLocation {*}[[[lindex $gate 2] getInst] getLocation]
    $local_pin connect $gated_net
    lappend at_root $gate
  }

  # branches, spines and the root
  set first [concat $first [drive_groups [split_groups $second $branch_size] sky130_fd_sc_hd__clkbuf_16 ${port}_branch]]
  set top [concat $top [drive_groups [split_groups $first $branch_size] sky130_fd_sc_hd__clkbuf_16 ${port}_spine]]

  set trunks [drive_groups [split_groups $top $trunk_size] sky130_fd_sc_hd__clkbuf_16 ${port}_trunk]
  if {[llength $trunks] > $trunk_size} {
    set trunks [drive_groups [split_groups $trunks $trunk_size] sky130_fd_sc_hd__clkbuf_16 ${port}_main]
  }
  foreach item $at_root {
    [lindex $item 2] disconnect
  }
  set root [lindex [drive_groups [list [concat $trunks $at_root]] sky130_fd_sc_hd__clkbuf_16 ${port}_root] 0 2]
  if {$root_location ne ""} {
    [$root getInst] setLocation {*}$root_location
  }
  $root connect $port_net
  utl::report [format "clock tree %s: %d free sinks, %d gates, %d loads on the root" \
    $port [llength $free] [llength $gates] [expr {[llength $trunks] + [llength $at_root]}]]
}
