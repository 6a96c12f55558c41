Second pass
===========

Run 13 took the block from synthesis to GDS again with the fixes that the
first pass called for: a synthesis that keeps the state and constant registers,
gated scan outputs, a clock tree cut by load, new global-route adjustments, a
full detailed route with antenna repair, and an ECO for slew and capacitance.
Run 13a routed run 12's repaired database with the new routing settings ahead
of it. Both ran at eight threads, each in a clean checkout of its own.

Run 13a: routing settings
-------------------------

Run 13a took run 12's ``6_repair.odb`` through global and detailed routing
with the flow of commits 484e2df to 4ec2b23. Global routing now fails its
stage when overflow is left. Three settings were tried at global route:

.. list-table::
   :header-rows: 1

   * - Adjustments on met1, met2, met3, met4
     - Overflow
     - Wire
   * - 0.45, 0.35, 0.10, 0.10 everywhere
     - 3,128, nearly all in the strips and gaps (capacity 0 over the macros)
     - 6.11 m
   * - 0.20, 0.10, 0.05, 0 with 0.45 and 0.35 in all on met1 and met2 over the channel
     - 209, at the channel's ends
     - 5.93 m
   * - the same with about 0.40 and 0.30 in all over the channel, between the macros' outer edges
     - 0
     - 5.78 m

The strips and gaps carry every net to the macros' write pins and to the edge
pins, so they keep run 12's low adjustments, and only the channel, where run
12's router left its met1 shorts, holds back more capacity. Detailed routing
of that global route ran its full schedule and reached no violation::

    Number of violations = 82668. 53377. 49734. 15678. 5131. 2427. 1157. 698.
    473. 312. 44. 11. 10. 10. 1. 1. 1. 1. 1. 0.

against 111,015 and 85,679 after the first two rounds of run 12. The run was
stopped after the router's last round, before its antenna repair, since run 13
had taken over by then.

The rtl check
-------------

The rtl check of the first pass failed because of synthesis, not because of a
difference in function. FSM extraction had recoded ``u_corr_buf.state`` and
``u_ds_in.state`` one-hot under their old names: ``u_corr_buf.state[0]``
became the set-at-reset bit of SEEK, and the binary codes went to unnamed
flops. The check paired flops by name that meant different things, and
everything behind them stayed unproved (4,015 registers). With ``-nofsm`` only
28 RTL registers were left without a partner: registers that load only
constants (``u_recip`` seeds and ``k1``, and the shift pipeline of
``u_factor_mac``, whose shift is tied to 14), which Yosys replaces by their
constants while the RTL's copies start free. Listing them under
``[[retimed]]`` was refused by the check, because random inputs never start
the solver. The hook ``flow/constant_flops.tcl`` maps them to flops before any
optimisation. On a trial synthesis the check then passed:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Registers that differ
     - RTL registers without partner
     - Time
   * - run 12, final
     - 4,015 of 10,974
     - 247
     - 13 min
   * - ``-nofsm``
     - 150 of 11,143
     - 28
     - 3 min
   * - ``-nofsm`` and the hook
     - none, 11,027 of 11,181 proved, the rest on random runs
     - none
     - 4 min

The hook costs 49 flops, 383 cells and 4,237 um2 (0.2%), mostly the shifter of
``u_factor_mac``, which is no longer a fixed wiring shift.

Run 13: routed
--------------

Run 13 was built in a clean checkout from an empty build folder: synthesis to
detailed placement with the scripts of commit a7fb235, the clock tree of
359c87a and the routing stages of 16e4170 (the scripts of the earlier stages
are the same there). The synthesis with ``-nofsm`` and the constant-register
hook has 89,829 cells. Global routing with the channel region 50 um short of
the macros' edges had no overflow (5.81 m), and the new repair on global-route
parasitics took setup from -1.31 ns to -0.16 ns (154 cells resized, 3 buffers)
before antenna repair; 12,102 diodes were added at global route. Detailed
routing reached no violation after 41 rounds, and two rounds of antenna repair
with the router again each ended at no violation, with 114 nets still over the
ratio by the router's own check::

    Number of violations = 86559. 56956. 54684. 18118. 5374. 2514. ... 1. 0.
    [INFO ANT-0002] Found 114 net violations.

Timing on extracted parasitics of ``8_route.odb`` (``flow/timing_check.tcl``)::

    tns max -1.37
    wns max -0.31
    worst slack min -0.17
    setup 10 hold 114 slew 2031 capacitance 85

The ECO stage then stopped with ``DRT-1231`` (a pin without an access point,
``u_sched.u_lanes.task_valid[1]`` RESET_B) in its incremental detailed route,
so no final database, GDS or sign-off run exists for run 13. The fix is to
destroy the wires of such nets as well and route again.

Run 14: clock tree
------------------

Run 14 took run 13's detailed placement through the tree of commit 9747926
(inverters under each gate and on the two lower levels). At the end of the
tree stage clk_core read 2.851 to 3.189 ns and clk_cfg 2.739 to 2.944 ns at
ss on placement parasitics, against 3.332 to 3.718 ns for run 13's tree; the
tree builder's trials gave 2.787 to 3.290 ns on global-route parasitics. Setup
after the repair on global-route parasitics was -0.30 ns (TNS -2.54) with
0 overflow. Its detailed routing had reached one violation in its second
antenna round when the session's time ran out, and it was stopped there. No
routed figure of the new tree exists yet.

Not done in this pass
~~~~~~~~~~~~~~~~~~~~~

No run reached a GDS, so the whole sign-off run, ``make measure``,
``make scan-sim`` and ``make xprop`` on a final netlist, and the run record
(``runs/signoff.csv``) wait for the next pass. ``make xprop`` and
``make scan-sim`` passed on the stitched netlist of run 12's placement with
the new stitching (8 of 8 chains), and ``make xprop`` on run 13's synthesized
netlist. The rtl check was passed only on the trial synthesis. The early
sign-off check and the floorplan check passed on run 13's stitched database.
