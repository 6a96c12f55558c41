Repeated runs from one RTL
==========================

The outline of 05_wide_outline.rst was built twice more from the same RTL and scripts: once in the
work tree, and once from a copy of the repository in another folder with an empty ``HOME``, as CI
builds it. Both ran at the same time on 4 threads each.

================================ =============== =============== ===============
Run                              05 (work tree)  Work tree again Copy elsewhere
================================ =============== =============== ===============
Netlist                          work tree       work tree       copy
WNS (setup, clk_core)            -0.443 ns       +0.22 ns        +0.36 ns
TNS                              -6.55 ns        0               0
Utilization after placement      40.4%           40.2%           40.5%
Floorplan check, signoff early   pass            pass            pass
Time from RTL                    32 min 19 s     33 min 32 s     35 min 25 s
================================ =============== =============== ===============

The copy's netlist differs from the work tree's although RTL, constraints and settings are equal,
because Yosys keeps the source paths as attributes and they change its results. Synthesis now
drops them (``SYNTH_REPEATABLE_BUILD`` = 1). With that, the two folders gave netlists of the same
lines and statistics, though 5,151 lines stand in a different order.

The two work-tree runs synthesized the same RTL in the same folder, and their floorplan databases
were of identical size, yet they placed differently. Timing-driven placement on several threads
does not appear repeatable, and placed slack on this RTL spread over about 0.8 ns from run to run.

The copy's time (35 min 25 s for synthesis, floorplan, scan, grid, both placements, the picture,
the floorplan check and the signoff early run) is the measured CI path on 4 threads. The flow is
mostly single-threaded, and global placement took about 31 minutes at 8 threads in
06_eight_threads.rst against 30 to 33 at 4 here.

One pin was left just over its capacitance limit in the second work-tree run::

    u_corr_buf.g_bank[0].u_sram.u_macro/dout1[8]    0.03    0.03   -0.00 (VIOLATED)
