source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk_core -period 12.66 [get_ports clk_core]

# clk_cfg is made in the chip top as clk_core divided by two, with rising edges aligned.
# Both clocks come from ports and are left related, so every crossing is timed.
create_clock -name clk_cfg -period 25.32 [get_ports clk_cfg]

set_clock_uncertainty -setup 0.38 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The two clock ports may arrive up to 0.3 ns apart in the chip, since clk_cfg comes through the
# top's divider. Paths between the clocks carry that skew on top of the ordinary uncertainty.
set_clock_uncertainty -setup 0.68 -from [get_clocks clk_core] -to [get_clocks clk_cfg]
set_clock_uncertainty -setup 0.68 -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_clock_uncertainty -hold 0.35 -from [get_clocks clk_core] -to [get_clocks clk_cfg]
set_clock_uncertainty -hold 0.35 -from [get_clocks clk_cfg] -to [get_clocks clk_core]

# functional mode holds scan shift and the reset bypass off
set_case_analysis 0 [get_ports {test_mode scan_en}]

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

set core_clock [at_mean_arrival clk_core]
set cfg_clock [at_mean_arrival clk_cfg]

# despread input
set ds_inputs [get_ports {ds_tdata[*] ds_tvalid ds_tlast ds_tuser[*]}]
set_input_delay {*}$core_clock -max 5.1 $ds_inputs
set_input_delay {*}$core_clock -min 0.0 $ds_inputs
set_output_delay {*}$core_clock -max 5.1 [get_ports ds_tready]
set_output_delay {*}$core_clock -min 0.0 [get_ports ds_tready]

# correlation input
set cr_inputs [get_ports {cr_tdata[*] cr_tvalid cr_tlast cr_tuser[*]}]
set_input_delay {*}$core_clock -max 5.7 $cr_inputs
set_input_delay {*}$core_clock -min 0.0 $cr_inputs
set_output_delay {*}$core_clock -max 5.7 [get_ports cr_tready]
set_output_delay {*}$core_clock -min 0.0 [get_ports cr_tready]

# soft-symbol output
set so_outputs [get_ports {so_tdata[*] so_tvalid so_tdest[*] so_tuser}]
set_input_delay {*}$core_clock -max 5.1 [get_ports so_tready]
set_input_delay {*}$core_clock -min 0.0 [get_ports so_tready]
set_output_delay {*}$core_clock -max 5.1 $so_outputs
set_output_delay {*}$core_clock -min 0.0 $so_outputs

# register port
set cfg_inputs [get_ports {cfg_awaddr[*] cfg_awvalid cfg_wdata[*] cfg_wstrb[*] cfg_wvalid cfg_bready cfg_araddr[*] cfg_arvalid cfg_rready}]
set cfg_outputs [get_ports {cfg_awready cfg_wready cfg_bresp[*] cfg_bvalid cfg_arready cfg_rdata[*] cfg_rresp[*] cfg_rvalid}]
set_input_delay {*}$cfg_clock -max 13.9 $cfg_inputs
set_input_delay {*}$cfg_clock -min 0.0 $cfg_inputs
set_output_delay {*}$cfg_clock -max 13.9 $cfg_outputs
set_output_delay {*}$cfg_clock -min 0.0 $cfg_outputs

# resets, at 55% of their own clock
set_input_delay {*}$core_clock -max 6.963 [get_ports rst_core_n]
set_input_delay {*}$core_clock -min 0.0 [get_ports rst_core_n]
set_input_delay {*}$cfg_clock -max 13.926 [get_ports rst_cfg_n]
set_input_delay {*}$cfg_clock -min 0.0 [get_ports rst_cfg_n]

# test pins, at 55% of clk_core
set test_inputs [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$core_clock -max 6.963 $test_inputs
set_input_delay {*}$core_clock -min 0.0 $test_inputs
set_output_delay {*}$core_clock -max 6.963 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {scan_out[*]}]
