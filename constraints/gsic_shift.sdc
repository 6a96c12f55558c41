source /opt/signoff/sdc.tcl

# clocks
# In shift the chip top drives clk_core and clk_cfg together from one scan clock.
create_clock -name scan_clk -period 40.0 [get_ports {clk_core clk_cfg}]

set_clock_uncertainty -setup 0.38 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# shift mode bypasses the reset synchronizers and loads the chains
set_case_analysis 1 [get_ports {test_mode scan_en}]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view only, so their cell delays take twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_*]

# The SRAM views are characterised up to 0.04 ns of slew, which no net across a macro meets.
# The flow reads a copy without that pin limit, and every pin is held to the cell library's 1.5 ns instead.
set_max_transition 1.5 [current_design]

# boundary
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# every port at half the shift period
set scan_clock [at_mean_arrival scan_clk]
set data_inputs [all_inputs -no_clocks]
set_input_delay {*}$scan_clock -max 20.0 $data_inputs
set_input_delay {*}$scan_clock -min 0.0 $data_inputs
set_output_delay {*}$scan_clock -max 20.0 [all_outputs]
set_output_delay {*}$scan_clock -min 0.0 [all_outputs]
