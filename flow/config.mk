export PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/..)

export DESIGN_NAME = gsic
export DESIGN_NICKNAME = gsic
export PLATFORM = sky130hd

# sources
export RTL_DIR ?= $(PROJECT_ROOT)/rtl
export VERILOG_FILES = $(sort $(wildcard $(RTL_DIR)/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/gsic_func.sdc

# SRAM views, with the run-time Liberty copy that drops the 0.04 ns pin slew limit
export SRAM_VIEWS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
export SRAM_RUNTIME_DIR ?= $(PROJECT_ROOT)/build/flow/sram
export ADDITIONAL_LEFS = $(SRAM_VIEWS)/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
                         $(SRAM_VIEWS)/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef
export ADDITIONAL_LIBS = $(SRAM_RUNTIME_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
                         $(SRAM_RUNTIME_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

# synthesis
export SYNTH_HDL_FRONTEND = slang

# Flat, because kept module boundaries stopped constant propagation into the solver's adder
# trees (one tie cell fed 2,110 gates) and cost 11% of the cell area and 17% of the cells.
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export ADDER_MAP_FILE =
# No FSM extraction: recoded state registers lose their names, and with them their partners in
# the register-by-register comparison with the RTL (247 RTL registers unpartnered, run 12).
export SYNTH_ARGS = -noabc -nofsm
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/constant_flops.tcl
export ABC_CLOCK_PERIOD_IN_PS = 12660

# Enable flops have no scan twin of the same cost, so enables are built from a mux and a dfxtp.
export DONT_USE_CELLS += sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1

export SKIP_REPORT_METRICS = 1
