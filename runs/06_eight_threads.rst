Placement at eight threads
==========================

Run 5's flow (1.5:1 outline, 98 um gaps, flat synthesis, tie fanout
repaired) was started again with eight threads in a build folder of its own,
after the solver's last change. The functional SDC now carries 0.3 ns of
inter-clock uncertainty between clk_core and clk_cfg for the skew allowed
between the two clock ports. The placer's result depends on the thread count,
and this run met setup where run 5 missed by 0.44 ns.

=================================== ====================================
Quantity                            Run 6
=================================== ====================================
Cells after synthesis               89,380
Cells after placement               92,487 (taps and buffers included)
Core                                2241.12 x 1496.00 um, 1.498:1
Cell area after placement           0.741 mm2 of 1.833 mm2 free, 40.4%
WNS, TNS (setup, ss, ideal clocks)  +0.531 ns, 0.00 ns
Worst hold slack (ideal clocks)     -0.43 ns, before any hold repair
Electrical                          1 capacitance miss, an SRAM dout1 pin
Global placement, 8 threads         about 31 minutes
=================================== ====================================

The worst setup paths end in the lanes' first multiplier stage::

    g_lane[1].u_lane.part_i_high[21]$_DFF_P_/D   11.80   11.27    0.53 (MET)
    g_lane[0].u_lane.part_q_low[27]$_DFF_P_/D    11.76   11.19    0.57 (MET)
    u_solver.u_factor_mac.u_b.plus_two[6]$_DFF_P_/D   11.82   11.14    0.68 (MET)

``scripts/check_floorplan.tcl`` passed every item on this database and
``signoff run --early`` passed lock, placement (taps), exceptions, constrained
and sdc in both modes.

Not checked in this run: clock tree, hold repair, routing, extraction and
every sign-off check after placement. Clocks are ideal, so the hold figure and
the port budgets against the mean clock arrival are not yet meaningful.
