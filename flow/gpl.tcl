source $::env(PROJECT_ROOT)/flow/setup.tcl
read_stage 3_pdn
set_dont_use $dont_use
set_routing_layers -signal met1-met4 -clock met3-met4
check_constraints

# The placer filled the gaps beside the SRAMs and the strip under RES0, and global routing then
# overflowed at the corners of RES0, where the strip opens into the gaps (105 overflows in
# run 15, 108 with twice the rip-up iterations). Soft blockages keep the global placer out of
# the gaps, and legalization may still put buffers there.
set block [ord::get_db_block]
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach row {bottom top} {
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && (([[$inst getBBox] yMax] < $middle) == ($row eq "bottom"))} {
      lappend macros [list [[$inst getBBox] xMin] [[$inst getBBox] xMax] [[$inst getBBox] yMin] [[$inst getBBox] yMax]]
    }
  }
  set macros [lsort -integer -index 0 $macros]
  set low [tcl::mathfunc::min {*}[lmap macro $macros {lindex $macro 2}]]
  set high [tcl::mathfunc::max {*}[lmap macro $macros {lindex $macro 3}]]
  set left [$core xMin]
  foreach macro [concat $macros [list [list [$core xMax] [$core xMax]]]] {
    if {[lindex $macro 0] > $left} {
      [odb::dbBlockage_create $block $left $low [lindex $macro 0] $high] setSoft
    }
    set left [lindex $macro 1]
  }
}

# Routability mode stays off and the density moderate, because its cell inflation packs the
# channels between SRAMs and overflows their mouths on flat sky130hd blocks.
global_placement -density 0.5 -timing_driven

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
