kind = "block"
kit = "sky130hd"

# planned size: about 36,000 cells, held at twice that as a ceiling
# the first synthesis gave about 90,000 cells at two lanes, inside the 1.5 size ratio
cells = 72000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# static drop analysis takes 5 mW for each SRAM macro
[power.macro_mw]
sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0
sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0

# clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 12.66
uncertainty_ns = [0.05, 0.38]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 25.32
uncertainty_ns = [0.05, 0.38]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.38]

# despread input, west edge
[[timing.port]]
name = "ds_*"
modes = ["func"]
input_ns = [0.0, 5.1]
output_ns = [0.0, 5.1]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# correlation input, east edge
[[timing.port]]
name = "cr_*"
modes = ["func"]
input_ns = [0.0, 5.7]
output_ns = [0.0, 5.7]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# soft-symbol output, north edge
[[timing.port]]
name = "so_*"
modes = ["func"]
input_ns = [0.0, 5.1]
output_ns = [0.0, 5.1]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# register port on clk_cfg, south edge
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 13.9]
output_ns = [0.0, 13.9]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# clocks, resets and test pins in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 55.0]
output_pct = [0.0, 55.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# throughput: one symbol of all users every 329 cycles
[[goal]]
figure = "bench_cycles_per_symbol"
max = 329

# group turnaround, final residuals to soft symbols
[[goal]]
figure = "bench_group_turnaround_cycles"
max = 72

# outline at 43% utilization of the frozen netlist's cells after layout,
# a die of about 2300 x 1545 um
[[goal]]
figure = "die_area_um2"
max = 3560000
