# The narrowed revision starts from the base's netlist after scan stitching, without its taps.
read_db $::env(BASE_BUILD_DIR)/4_stitch.odb
write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_1} $::env(BUILD_DIR)/1_synth.v
