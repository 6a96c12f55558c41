# Procs shared by the ECO (flow/eco_repair.tcl, flow/eco_clock.tcl) and the clock rounds at
# global route (flow/grt_clock.tcl). $::block is the design's block.

# A point moved out of any macro to the nearest of its edges, $offset beyond it, for cells placed
# by position.
proc point_outside_macros {x y offset} {
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$x <= [$box xMin] - $offset || $x >= [$box xMax] + $offset ||
        $y <= [$box yMin] - $offset || $y >= [$box yMax] + $offset} {
      continue
    }
    set edges [list \
      [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $offset}] $y] \
      [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $offset}] $y] \
      [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $offset}]] \
      [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $offset}]]]
    lassign [lrange [lindex [lsort -integer -index 0 $edges] 0] 1 2] x y
  }
  return [list $x $y]
}

# Each instance's master, to tell new and resized cells afterwards.
proc masters_now {} {
  set masters [dict create]
  foreach inst [$::block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Cells that are new, resized (against masters_now's $before) or listed in $edited are legalized
# while the rest stay locked. Only the cells that this proc locked are placed again afterwards, so
# that cells locked before it, such as the taps, stay locked. Returns the changed cells.
proc legalize_changed {before edited} {
  set changed {}
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName] ||
        [lsearch -exact $edited $inst] >= 0} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  return $changed
}
