# The start netlist already has the base's tie cells and port buffers, so the base's placement
# stage runs with both steps left out.
proc repair_tie_fanout {args} {}
proc buffer_ports {args} {}

# The base places 45.5% of its free area at a target density of 0.50 (run 15, GPL-0019). Here
# the same cells fill 54.0% (run 15n). At a uniform 0.54 the columns beside the upper SRAMs
# filled as much as the channel, and global routing overflowed by 508 where the through nets to
# the outer strips pass (run 15n, met3 then at 0.05). At 0.60 the channel held 55.0 to 55.7% and
# the columns 19 to 29% (run 15n2); routed, 88% of the router's markers after its second pass
# lay in the channel, 80% of them met1 shorts and spacing (run 17n, 20,367 in the report), and
# the channel's west half, cells, repair and diodes included, was 45 to 69% full against 44 to
# 60% in the base (run 17n against run 17, 100 um columns). At 0.55 the channel held 49.0% and
# the columns 39 to 46%, and global routing overflowed by 323 at the residual banks' channel
# edges and at the columns' mouths (run 18n). The target is 0.575: the channel 50.4%, the
# columns 28 to 36%, and global routing without overflow (run 18n2).
# On run 20's start database the same density overflowed by 540 at the mouth of the gap between
# RES0 and CORR1, whose cells had 303 nets into the channel against 241 in the base. Placement
# is therefore routability driven here: that gap then held 2,090 cells with 244 such nets, and
# global routing had no overflow with clocks on met3 and met4 (run 22n, 2.4% more wire).
# In routability mode the placer raises its own target density whenever its inflated cells
# do not fit: in run 25p (canonical netlist, timing driven) it went from 0.575 to 0.659, and the
# timing-driven repair then to 0.699 (GPL-0079, GPL-0110), since its congestion estimate never
# fell below 1.23 (GPL-0047). In run 25n the channel's west half was filled to 60 to 77% at
# placement and 77 to 99% after the repairs (40 um tiles), its middle under RES1 to 20 to 45%, and the
# detailed route stalled under CORR2's west end (run 25n: 10,164 of 13,219 markers after pass 8
# in x 0 to 400 um, y 800 to 1,000 um); run 23n's route spent its tail at CORR3's east end.
# The target may therefore rise to 0.62 at most, the base's ratio of target to utilization
# (0.50 against 45.5%, 1.10) applied to the 57.2% that the placer counted in run 25p (GPL-0019).
# The west and east pins, held at the base's positions, end 20 um below the outer upper macros
# (CORR2 and CORR3), where the base leaves 104 um, and the nets of those pins, of the macros' side
# pins and of the strips beside them meet there. A partial placement blockage keeps the global
# placer to half density in a corner 100 um deep under each of those macros, from the core's
# edge to 300 um under the macro. With such a band under all three upper macros, whose 50%
# emptied them (13 to 44% against 34 to 76%) while the target density rose as above, global
# routing overflowed by 153 (run 25p). The legalizer does not accept cells inside a partial
# blockage (DPL-0033), so the blockages are taken out again after global placement.
set ::corner_depth 100
set ::corner_reach 300
set ::corner_density 50
rename global_placement base_global_placement
proc global_placement {args} {
  global corner_depth corner_reach corner_density
  set at [lsearch -exact $args -density]
  if {$at < 0} {
    error "narrow gpl: the base's global_placement call has no -density"
  }
  lset args [expr {$at + 1}] 0.575
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  set upper {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMin] > $middle} {
      lappend upper [$inst getBBox]
    }
  }
  if {[llength $upper] != 3} {
    error "narrow gpl: expected three upper macros, found [llength $upper]"
  }
  set upper [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $upper]
  set west [lindex $upper 0]
  set east [lindex $upper end]
  set depth [ord::microns_to_dbu $corner_depth]
  set reach [ord::microns_to_dbu $corner_reach]
  set corners [list \
    [odb::dbBlockage_create $block [$core xMin] [expr {[$west yMin] - $depth}] \
      [expr {[$west xMin] + $reach}] [$west yMin]] \
    [odb::dbBlockage_create $block [expr {[$east xMax] - $reach}] [expr {[$east yMin] - $depth}] \
      [$core xMax] [$east yMin]]]
  foreach corner $corners {
    $corner setMaxDensity $corner_density
    set box [$corner getBBox]
    utl::report [format "narrow gpl: corner %.1f %.1f %.1f %.1f um at %d%%" \
      {*}[lmap v [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $v}] \
      $corner_density]
  }
  base_global_placement {*}$args -routability_driven -routability_max_density 0.62
  foreach corner $corners {
    odb::dbBlockage_destroy $corner
  }
}
# The base's bands along the residual banks' read faces are left out here (flow/gpl.tcl).
set ::face_bands 0
source $::env(PROJECT_ROOT)/flow/gpl.tcl
