Run 20: ``make signoff`` from an empty build folder
===================================================

Run 20 is ``make signoff`` on commit 92f628d in a clean work tree with an
empty build folder, on a machine that held no earlier build: the base through
scan stitching at eight threads, then the base's route at eight threads beside
the narrowed revision at seven.

The narrowed revision stopped at global route (below), so ``make signoff``
could not finish both. Its chain was stopped at 03:36, once the base's final
database existed, while the base's own checks ran on to their end; and the base's whole sign-off run was made
by hand with ``--record`` instead of make's own, which records nothing. The
views and their comparison were not built in this run.

Stage wall times
----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Base (8 threads)
     - Narrowed (7 threads)
   * - SRAM views and synthesis
     - 1.7 min
     - (the base's netlist)
   * - floorplan, scan, power grid
     - 0.3 min
     - 0.2 min (netlist from the base's stitched database included)
   * - global placement
     - 29.2 min, alone on the machine
     - 41.9 min
   * - stitching, detailed placement
     - 0.7 min
     - 0.4 min
   * - clock tree
     - 2.5 min
     - 2.8 min
   * - repair
     - 1.0 min
     - 1.2 min
   * - global route, repair, antennas
     - 5.1 min and 0.9 min
     - 5.3 min, stopped on overflow
   * - detailed route
     - 168 min (route 112, antenna round 56)
     - not reached

Synthesis gave 89,829 cells, as in run 13. Global placement keeps one thread
busy for most of its time (load average 1.0 to 1.3 while it ran alone).

Base
----

The clock tree read clk_core 2.811 to 3.239 ns and clk_cfg 2.614 to 3.210 ns
on placement parasitics, against 2.602 to 3.025 ns in run 17, which took run
15's placed database through the same clock-tree scripts: this placement is
not run 15's. The scripts up to placement have not changed since run 15's
commit; the cause of the difference was not traced. Repair put in 616
buffers and 1,263 hold buffers (807 in run 17). Global routing had no
overflow (met1 50.3%, met2 46.9%, met3 42.8%, met4 25.0%); before its repair
the estimate read -1.09 ns (TNS -87.5 ns), after it 0.00 ns. The hold repair
there reached +0.096 ns, but after detailed placement, the incremental route
and the antenna step the estimate at ff read -0.19 ns on a scan path,
``u_solver.g_e_half[3].u_store.q[22]`` to ``g_e_half[4]``'s SCD pin, where
the capture clock arrives 0.45 ns after the launch clock. The ECO's hold
repair is the stage that mends it.

Detailed route, pass by pass (eight threads; the threads column is cpu time
over wall time):

.. list-table::
   :header-rows: 1

   * - Passes
     - Markers after the last
     - Wall time
     - Threads busy
   * - pin access, track assignment
     - 
     - 3.6 min
     - 7.9, then 3.1
   * - 0 to 3
     - 89,256, 58,717, 55,477, 18,764
     - 58.8 min
     - 7.3 to 7.6
   * - 4 to 7
     - 1,274
     - 17.8 min
     - 3.9 to 6.3
   * - 8 to 12
     - 96
     - 26.3 min
     - 1.2 to 2.7
   * - 13 to 22
     - 0
     - 5.2 min
     - 1.2 to 6.0
   * - antenna check
     - 115 nets over the ratio; 261 diodes
     - 
     - 
   * - antenna round, passes 0 to 4
     - 11,750 after pass 0, 502 after pass 4
     - 12.0 min
     - 3.4 to 7.0
   * - antenna round, passes 5 to 20
     - 12
     - 27.2 min
     - 1.0 to 2.2
   * - antenna round, passes 21 to 34
     - 0
     - 11.4 min
     - 1.0 to 6.9
   * - after the round
     - 14 nets over the ratio, left to the ECO stage
     - 
     - 

The stage took 168 minutes (23:29 to 02:17): 112 for the route, 56 for the
antenna round. Run 17's took 172 and 51 at ten threads. Passes 8 to 12 of
the route and 5 to 20 of the antenna round, 53 minutes together, ran on one
to two threads, on 1,000 markers or fewer.

Where the tail is spent: of the 956 markers in the report after pass 8, 592
(62%) lie within 30 um of the two gaps between the SRAMs of each row (x 797
to 902 and 1,381 to 1,486 um), at the gaps' mouths into the channel (y 450 to
500 and 1,000 to 1,100 um); 83% are met1 and met2 shorts and spacing. The
channel region of global routing stops 50 um short of the macros' edges,
because with it out to the edges global routing overflowed there by 138 (run
13), so the mouths have only the layers' own adjustment.

ECO stage
---------

Make's ECO stage (commit 92f628d, eight threads) found, on the routed
database at sign-off RC, 5 setup endpoints (worst -0.22 ns, TNS -0.56 ns), 4
hold endpoints (worst -0.16 ns) and 109 slew and capacitance pins, and ran
all three rounds:

.. list-table::
   :header-rows: 1

   * - Round
     - Changes
     - Route and antenna step
     - Misses after the round
   * - 1 (limits as margins)
     - 4 buffers beside SRAM outputs over their capacitance limit
       (``u_res_buf.u_bank_i`` ``dout1[10]``, ``[29]``, ``[31]``,
       ``u_corr_buf.g_bank[1]`` ``dout1[20]``), 10 cells resized for slew,
       4 hold buffers, 4 cells resized for setup: 22 cells, 116 nets
     - 27 min for the round: first route 3.2 min to no marker, 13 antenna
       nets, their diodes and a second route
     - setup and hold met (hold +0.05 ns); 39 slew pins
   * - 2 (0.15 ns, sizing only, long-net buffers)
     - 7 halfway buffers on long nets, 22 nets
     - 33 min: 7 antenna nets, diodes and a second route (21.8 min of
       router passes in all)
     - 5 slew pins, all on one net: the input of the buffer that this round
       put at (1387.2, 379.5) um, in the gap between RES0 and CORR1, with
       four diodes that the antenna step added after it
   * - 3 (as round 2)
     - 1 halfway buffer on that net's driver side, at (1387.0, 508.6) um
     - 15 min: 1 antenna net, diodes and a second route
     - 6 slew pins (worst 1.76 ns against 1.5) and 1 capacitance pin (the
       new buffer's output, 0.38 pF against 0.35)

The stage took 75 minutes, against run 18's 120 for its first round alone.
The DRT-1231 retry was not needed in any round and is still untested.
Round 3's buffer went halfway between the net's driver and its one load, but
the load, round 2's buffer, sits in the gap between the residual bank and
CORR1, and the route from the new buffer to it is long enough for 0.38 pF: a
halfway point by placement is not halfway by route where the route runs round
a macro. The final stage, GDS and timing took 5 minutes; the flow's check
at sign-off RC on the final database reads setup 0.00 ns, hold +0.05 ns, and
the same 6 slew and 1 capacitance pins.

Own checks and sign-off of the base
-----------------------------------

``make checks`` on the final database: the floorplan check passes
(utilization 43.90% in the band of 42 to 44%, aspect 1.500:1, pins, layers,
supplies and the scan chains), ``xprop`` and ``scan-sim`` pass (8 of 8
chains), and ``make measure`` fails on insertion and skew of both clocks, at
sign-off's maximum RC:

.. list-table::
   :header-rows: 1

   * - Clock
     - Arrivals, run 20
     - Skew, run 20
     - Run 17e
   * - clk_core (10,914 pins, 12 on macros)
     - 3.067 to 4.099 ns
     - 1.032 ns
     - 2.688 to 3.203 ns
   * - clk_cfg (43 pins)
     - 2.607 to 3.708 ns
     - 1.101 ns
     - 2.453 to 2.798 ns

1,578 clk_core pins arrive after 3.5 ns. The latest are
``u_solver.g_e_half[4].u_store``'s flops: their gated branch's inverter
``clk_core_gated1_295`` at (1325.3, 462.4) um drives 0.515 pF to four
delay buffers, one of them at (1435.2, 408.0) um in the gap between RES0 and
CORR1, and the next buffer's delay is 0.877 ns. The tree's top buffers stand
in the gaps too (``clk_core_top_1779`` at (885.5, 310.1) um between CORR0
and RES0, ``clk_core_top_1781`` at (1407.6, 375.4) um between RES0 and
CORR1), where the strips' nets run, and the clock nets may use met3 and met4
only. On placement parasitics the tree read 2.811 to 3.239 ns. The routes
of these clock nets were not read. Candidates for the next run sit at the
tree and global route (clock nets routed before the signals, or on met2 as
well, run 21c), not at the ECO.

The whole sign-off run (``signoff run signoff/gsic.toml --record -j 10``,
commit 93dec2f, whose flow files are those of 92f628d) took 1,529 s (25.5 min) and gave
SIGNOFF FAIL::

    PASS  lock, design, size, structure, bench, grid, placement, crossings,
          antenna, equiv, macros, coverage, parasitics, corners, exceptions,
          constrained, sdc, routing, power, ir, gatesim, mutants, rtl, lvs,
          drc, goals (26)
    FAIL  slack        46 of 48 items passed (hold at ff and tt)
    FAIL  clocks       11 of 13 items passed (clock slew at tt, 151.78 ps
                       against 150 at 14 of 10,945 pins, func and shift)
    OPEN  electrical   15 of 19 items passed (6 slew pins and 1
                       capacitance pin at ss, func and shift; pending)
    N/A   frozen, rebuilt, levels, faults, record
    figures: setup_slack_ns 0.008738, hold_slack_ns -0.098433,
             bench_cycles_per_symbol 241.9, bench_group_turnaround_cycles 67,
             power_mw 96.5, wire_length_um 4.346e6 (runs/signoff.csv)

Worst slack per mode and corner (sign-off's reports):

.. list-table::
   :header-rows: 1

   * - Mode
     - ss setup, hold
     - tt setup, hold
     - ff setup, hold
   * - func
     - +0.009, +0.091 ns
     - +2.689, -0.072 ns
     - +3.785, -0.098 ns
   * - shift
     - +12.755, +0.336 ns
     - +15.904, +0.124 ns
     - +17.200, +0.055 ns

The two hold misses run from the input port ``cfg_wdata[0]`` to
``u_regs.status_clear[0]`` (-0.098 ns at ff, -0.072 ns at tt) and to
``u_regs.shift[0]`` (-0.071 and -0.028 ns): the capture clock, clk_cfg,
arrives late (level 2 and 1 of its tree drive 262 and 286 fF). The flow's
own check at sign-off RC read hold +0.05 ns on the same database; the cause
of the difference (corner, port constraints or parasitics) was not traced. The clock slew miss is at tt
(151.8 ps against 150 ps at 14 of 10,945 clock pins).

Narrowed revision
-----------------

Global routing of the narrowed revision overflowed by 540 (met1 49, met2 96,
met3 197, met4 198), and make stopped it there, as the stage is meant to.
Run 18n2 had none on the same scripts. Its placement at five threads and run
20's at seven are the same (the same design area and the same database size
to the byte at every stage to the clock tree, in a second placement at five
threads started after the failure), so the difference comes from the start
database, the base's stitched netlist, which here is not run 15's either.
The overflow lies along the channel-facing edge of the lower SRAM row: over
the top 100 um of CORR1 and RES0 (x 1,300 to 1,550 and 2,100 to 2,250 um,
y 350 to 450 um), where the gap between RES0 and CORR1 opens into the
channel, and at the foot of the gap between CORR0 and RES0 in the south strip
(x 900 um, y 0 to 100 um). In 100 by 50 um columns the narrowed channel holds
53 to 61% standard cells where the base holds 45 to 56% at the same place.
At density 0.575 the narrowed revision routes globally on one placement and
not on another: the density is no margin.
