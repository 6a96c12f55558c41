First placement of the complete RTL
===================================

The complete RTL (``LANES`` = 2) was synthesized hierarchically with the area script, placed with
timing-driven global placement and legalized. Timing is at ss, 1.60 V, 100 C with ideal clocks,
placement parasitics, scan flops, 5% OCV, 10% on the SRAMs and 0.38 ns of setup uncertainty.

Results
-------

====================================== ==================================
Quantity                               Value
====================================== ==================================
Cells after scan replacement           139,052 (taps excluded)
Flops and clock gates                  11,365 and 237
Cell area after synthesis              0.846 mm2
Core                                   2006.06 x 1931.20 um, 1.04:1
Utilization after placement            40.5% (0.953 mm2 of 2.355 mm2)
WNS, TNS (setup, clk_core)             -0.141 ns, -0.29 ns
Global placement, 4 threads            46 min 54 s
====================================== ==================================

The worst paths run from the solver's step counter into the reciprocal's seed registers,
through 37 levels of logic::

    Startpoint: u_solver/f_step[3]$_DFF_PN0_
    Endpoint: u_solver/u_recip/seed_neg1[4]$_DFF_P_
      -0.141   slack (VIOLATED)
    u_solver/u_recip/seed1[1]$_DFF_P_/D    -0.11 (VIOLATED)
    u_solver/u_recip/seed1[4]$_DFF_P_/D    -0.04 (VIOLATED)

Findings
--------

The design is about four times the planned 36,000 cells and twice the planned 0.45 to 0.50 mm2
of cell area, so the core height computed at 43% gives an aspect of 1.04:1 instead of 1.5:1.
The floorplan check fails on the aspect.

Keeping module boundaries stopped constant propagation into the solver's carry-save trees. Four
tie cells drove 2,111, 2,111, 973 and 973 gate inputs, and the resizer does not repair tie nets,
so 3,604 pins were left above the 1.5 ns slew limit::

    u_solver/u_solve_cmac/_3899_ 2111 sky130_fd_sc_hd__conb_1
    u_solver/u_factor_cmac/_3899_ 2111 sky130_fd_sc_hd__conb_1

The scan enable reached its 11,486 loads unbuffered (255 ns of slew), because the resizer leaves
nets under case analysis alone. The port buffers came out as ``clkdlybuf4s15_1`` delay cells.

Fixes
-----

Synthesis was made flat, which propagates the constants (``SYNTH_HIERARCHICAL`` = 0). Port
buffers are named as ``buf_4``, and the case analysis on ``scan_en`` and ``test_mode`` is lifted
while the design is repaired. The next run is recorded in 03_flat_synthesis.rst.
