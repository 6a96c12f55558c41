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
read_spef $build/8_route.spef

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
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
detailed_route -output_drc $reports/8_eco_drc.rpt
utl::report "eco: [llength $changed] cells added or resized"
write_db $build/8_eco.odb
lassign [check_timing 8_eco] violators hold_violators electrical
utl::report "eco: $violators setup and $hold_violators hold endpoints miss after the ECO,\
  $electrical pins over a slew or capacitance limit"
