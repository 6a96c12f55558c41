source $::env(PROJECT_ROOT)/flow/setup.tcl
read_stage 3_pdn
set_dont_use $dont_use
set_routing_layers -signal met1-met4 -clock met3-met4
check_constraints

# Each macro row has its write port, first read port and most address pins on the edge that
# faces its strip, so the strips carry about 70 nets a macro out to the gaps. The placer packed
# the strip under RES0 with logic, and global routing overflowed where that strip opens into
# the gaps (105 overflows in run 15, 108 with twice the rip-up iterations; with the gaps
# blocked instead, 3,328 around the residual banks). Soft blockages keep the global placer out
# of both strips, and the legalizer may still put port buffers and SRAM drivers there.
set block [ord::get_db_block]
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set bottom_row [$core yMax]
set top_row [$core yMin]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMax] < $middle} {
    set bottom_row [expr {min($bottom_row, [$box yMin])}]
  } else {
    set top_row [expr {max($top_row, [$box yMax])}]
  }
}
[odb::dbBlockage_create $block [$core xMin] [$core yMin] [$core xMax] $bottom_row] setSoft
[odb::dbBlockage_create $block [$core xMin] $top_row [$core xMax] [$core yMax]] setSoft

# Routability mode stays off and the density moderate, because its cell inflation packs the
# channels between SRAMs and overflows their mouths on flat sky130hd blocks.
# Placement is timing driven. Its two timing iterations took 25 of the stage's 26 minutes at
# six threads (two repair_design passes and the resizer's rework of the buffering on 83,000
# pins each; run 24p), so continuous integration, whose checks of the placed database (taps,
# rows, utilization, scan chains and constraints) read no timing, places by wire length alone
# with GPL_TIMING_DRIVEN=0. Every layout is placed timing driven.
#
# The residual banks' read ports face the channel, and the lanes' first multiplier stage (the
# radix-8 partial-product selection, o22ai and nand2 cells on buffered digit-select nets of 19
# to 36 pins that cross each other) gathered against RES1's read face. In run 27 the global
# route's guides covered met1 and met2 there more densely than anywhere else in the core (the 5
# densest of about 3,100 tiles of 25 um on both layers, at x 1,050 to 1,200 um, y 1,000 to
# 1,075 um), and the detailed route's tail stayed in that place: of 676 markers after pass 12,
# 224 in one 50 um tile, and 426 after pass 15, no longer converging. The cells there filled 40
# to 57% of the area at placement, at the core's target of 0.50. A partial placement blockage
# at 70% keeps the global placer thinner in a band 150 um deep along each residual bank's read
# face. Judged at global route on run 27's synthesis (run 28p, make guide-coverage): below RES1
# the densest met1 tile fell from 34.5 to 25.1 guides and the densest 75 um square from 26.6 to
# 20.8, where squares elsewhere in run 27 reached 23.8 and routed. At 50% the figures were 23.5
# and 20.5, but the global route had 2.1% more wire than at 70% and setup read 1.2 ns worse
# before its repair.
# With the band over the bank's width alone, the same cells were pushed to its east end and
# into the gap between RES1 and CORR3 (run 28), whose mouth also carries the strip's nets into
# the channel: the global route's densest met2 tile lay there, and the detailed route's tail
# moved there (82 of 83 markers after pass 24). The band therefore runs across the gaps' mouths
# to the neighbouring macros, and the gaps between the macros of each row get the same partial
# blockage over their height.
# The narrowed revision sets ::face_bands to 0 and keeps its own corner bands. The legalizer
# does not accept cells inside a partial blockage (DPL-0033), so the blockages are taken out
# again after global placement.
set face_depth 150
set face_density 70
set bands {}
if {![info exists ::face_bands] || $::face_bands} {
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set depth [ord::microns_to_dbu $face_depth]
  set banks 0
  foreach inst $macros {
    set box [$inst getBBox]
    set upper [expr {[$box yMin] > $middle}]
    # the neighbours of each macro in its row, and the gap to the east of it
    set west [$core xMin]
    set east [$core xMax]
    set east_box ""
    foreach other $macros {
      set obox [$other getBBox]
      if {$other eq $inst || ([$obox yMin] > $middle) != $upper} {
        continue
      }
      if {[$obox xMax] <= [$box xMin]} {
        set west [expr {max($west, [$obox xMax])}]
      } elseif {[$obox xMin] >= [$box xMax] && [$obox xMin] < $east} {
        set east [$obox xMin]
        set east_box $obox
      }
    }
    if {$east_box ne ""} {
      if {$upper} {
        set gap [odb::dbBlockage_create $block [$box xMax] [expr {max([$box yMin], [$east_box yMin])}] \
          $east [expr {max([$box yMax], [$east_box yMax])}]]
      } else {
        set gap [odb::dbBlockage_create $block [$box xMax] [expr {min([$box yMin], [$east_box yMin])}] \
          $east [expr {min([$box yMax], [$east_box yMax])}]]
      }
      lappend bands $gap
    }
    if {[string match *u_res_buf* [$inst getName]]} {
      incr banks
      if {$upper} {
        lappend bands [odb::dbBlockage_create $block $west [expr {[$box yMin] - $depth}] $east [$box yMin]]
      } else {
        lappend bands [odb::dbBlockage_create $block $west [$box yMax] $east [expr {[$box yMax] + $depth}]]
      }
    }
  }
  if {$banks != 2 || [llength $bands] != 6} {
    error "gpl: expected two residual banks and four gaps, found $banks banks and [expr {[llength $bands] - $banks}] gaps"
  }
  foreach band $bands {
    $band setMaxDensity $face_density
    set b [$band getBBox]
    utl::report [format "gpl: partial blockage %.1f %.1f %.1f %.1f um at %d%%" \
      {*}[lmap v [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]] {ord::dbu_to_microns $v}] $face_density]
  }
}

if {![info exists ::env(GPL_TIMING_DRIVEN)] || $::env(GPL_TIMING_DRIVEN)} {
  global_placement -density 0.5 -timing_driven
} else {
  utl::report "gpl: placement without timing (GPL_TIMING_DRIVEN=0), for continuous integration only"
  global_placement -density 0.5
}
foreach band $bands {
  odb::dbBlockage_destroy $band
}

# Synthesis leaves one tie cell of each kind for the whole block, so each load gets its own beside it.
repair_tie_fanout -separation 2 sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 2 sky130_fd_sc_hd__conb_1/HI

# Port buffers are named, because the resizer's own choice was the delay cell clkdlybuf4s15_1.
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4

# The resizer leaves nets under case analysis alone, and scan_en reaches every flop.
# The case is lifted while the design is repaired, so that scan_en gets its buffer tree.
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design
set_case_analysis 0 [get_ports {test_mode scan_en}]
global_connect

estimate_parasitics -placement
report_design_area
report_tns
report_wns
write_db $build/4_gpl.odb
