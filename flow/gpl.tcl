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
if {![info exists ::env(GPL_TIMING_DRIVEN)] || $::env(GPL_TIMING_DRIVEN)} {
  global_placement -density 0.5 -timing_driven
} else {
  utl::report "gpl: placement without timing (GPL_TIMING_DRIVEN=0), for continuous integration only"
  global_placement -density 0.5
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
