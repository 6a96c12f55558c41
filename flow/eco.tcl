set corners {slow fast}
set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/flow/setup.tcl
set reports $build/reports

proc check_timing {stage} {
  global build reports
  exec env CHECK_STAGE=$stage openroad -exit -no_init -threads $::env(THREADS) -log $build/logs/timing_$stage.log \
    $::env(PROJECT_ROOT)/flow/timing_check.tcl
  set handle [open $reports/${stage}_violators.txt]
  lassign [read $handle] - setup - hold - slew - capacitance
  close $handle
  return [list $setup $hold [expr {$slew + $capacitance}]]
}

lassign [check_timing 8_route] violators hold_violators electrical
utl::report "eco: $violators setup and $hold_violators hold endpoints miss on the routed database,\
  $electrical pins over a slew or capacitance limit"

# An ECO mends the last misses of a finished route. Over more than 100 router markers
# the routing itself is not finished, and the database is taken as it is.
set handle [open $reports/8_route_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $handle]]
close $handle
utl::report "eco: $markers router markers"
if {($violators == 0 && $hold_violators == 0 && $electrical == 0) || $markers > 100} {
  file copy -force $build/8_route.odb $build/8_eco.odb
  exit
}

# Misses left on the routed database are mended in place, timed on its extracted parasitics.
# New and resized cells are legalized while the rest stay locked, and only the nets they
# touch are routed again.
read_stage 8_route
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set_routing_layers -signal met1-met4 -clock met3-met4
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
foreach corner $corners {
  read_spef -corner $corner $build/8_route_$corner.spef
}

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
if {$electrical > 0} {
  repair_design
}
if {$hold_violators > 0} {
  repair_timing -hold -hold_margin 0.02
}
if {$violators > 0} {
  repair_timing -setup -setup_margin 0.0
}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
# Nets to route again: those of new and resized cells, and those of the cells that abut
# them in their row, whose pin access the new neighbour can change. Clock nets of the
# neighbours keep their wires. Run 13's ECO stopped with DRT-1231 on a pin of an untouched
# flop when only the changed cells' nets were cleared.
set halo [ord::microns_to_dbu 2.0]
set bins [dict create]
set bin_size [ord::microns_to_dbu 20.0]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend bins [list [$box yMin] [expr {[$box xMin] / $bin_size}]] $inst
}
set clear [dict create]
proc clear_nets {inst with_clocks} {
  upvar clear clear
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    if {!$with_clocks && [$net getSigType] eq "CLOCK"} {
      continue
    }
    dict set clear [$net getName] $net
  }
}
foreach inst $changed {
  clear_nets $inst 1
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  for {set b [expr {$x0 / $bin_size - 1}]} {$b <= $x1 / $bin_size} {incr b} {
    if {![dict exists $bins [list [$box yMin] $b]]} {
      continue
    }
    foreach other [dict get $bins [list [$box yMin] $b]] {
      set obox [$other getBBox]
      if {[$obox xMax] >= $x0 && [$obox xMin] <= $x1} {
        clear_nets $other 0
      }
    }
  }
}
dict for {name net} $clear {
  odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental
utl::report "eco: [llength $changed] cells added or resized, [dict size $clear] nets to route again"
write_db $build/8_eco_placed.odb

# The router runs in a session of its own. Should it stop on a pin without an access point
# (DRT-1231), that pin's net loses its wires as well and the router runs again.
set extra_file $build/8_eco_extra_nets.txt
close [open $extra_file w]
set routed 0
for {set attempt 1} {$attempt <= 4 && !$routed} {incr attempt} {
  set log $build/logs/eco_route_$attempt.log
  if {![catch {exec openroad -exit -no_init -threads $::env(THREADS) -log $log \
                 $::env(PROJECT_ROOT)/flow/eco_route.tcl > /dev/null 2>@ stderr}]} {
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
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco: DRT-1231 names $pin, which is not a connected pin"
    }
    utl::report "eco: route attempt $attempt stopped on $pin; net [[$iterm getNet] getName] is routed again"
    puts $handle [[$iterm getNet] getName]
  }
  close $handle
}
if {!$routed} {
  error "eco: the router stopped on pins without access in four attempts"
}
lassign [check_timing 8_eco] violators hold_violators electrical
utl::report "eco: $violators setup and $hold_violators hold endpoints miss after the ECO,\
  $electrical pins over a slew or capacitance limit"
