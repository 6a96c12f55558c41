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
# The west and east pins, held at the base's positions, now end 20 um below the upper macro row,
# and the band under that row's lower edges, where the pins' nets meet the macros' own, is the
# densest part of the channel. On the canonical netlist (run 25n) the timing-driven placement and
# the repairs filled 77 to 96% of the band under CORR2's west end (50 um tiles, y 900 to 950 um),
# against 59 to 88% in run 22n's placement and 49 to 67% in the base's, and the detailed route
# stalled there: 10,164 of its 13,219 markers after pass 8 lay under that end, met1 and met2
# shorts and spacing between y 910 and 985 um. So the global placer keeps a band 100 um deep
# under each upper macro to half density (a partial placement blockage, which it counts as fixed
# area): in a scratch placement of run 25n's start database the band's tiles under CORR2 held 16
# to 44% against 34 to 76%, the rows below it as before. The legalizer does not accept cells
# inside a partial blockage (DPL-0033 on 2,444 cells), so the blockages are taken out again
# after global placement.
set ::band_depth 100
set ::band_density 50
rename global_placement base_global_placement
proc global_placement {args} {
  global band_depth band_density
  set at [lsearch -exact $args -density]
  if {$at < 0} {
    error "narrow gpl: the base's global_placement call has no -density"
  }
  lset args [expr {$at + 1}] 0.575
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  set bands {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMin] < $middle} continue
    set band [odb::dbBlockage_create $block [$box xMin] \
      [expr {[$box yMin] - [ord::microns_to_dbu $band_depth]}] [$box xMax] [$box yMin]]
    $band setMaxDensity $band_density
    lappend bands $band
  }
  utl::report "narrow gpl: [llength $bands] bands of $band_depth um under the upper macros at $band_density%"
  base_global_placement {*}$args -routability_driven
  foreach band $bands {
    odb::dbBlockage_destroy $band
  }
}
source $::env(PROJECT_ROOT)/flow/gpl.tcl
