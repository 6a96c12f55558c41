source $::env(PROJECT_ROOT)/flow/setup.tcl
read_stage 3_pdn
set_dont_use $dont_use
set_routing_layers -signal met1-met4 -clock met3-met4
check_constraints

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
