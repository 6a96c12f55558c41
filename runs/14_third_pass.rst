Third pass: a final database and the whole sign-off run
=======================================================

This pass took run 13's routed database to fill, a GDS and the whole sign-off
run, tried the new ECO stage on the same database (run 13e), and routed run 14
(the clock tree of commit 9747926). All runs used eight threads unless stated.

Run 13: final database, GDS and sign-off
----------------------------------------

Run 13's ``8_route.odb`` (clean checkout, flow of commit 16e4170 up to
detailed routing; see ``13_second_pass.rst``) went through the final stage
(``flow/final.tcl``: 164,434 fill cells, both supplies connected, placement
legal) and ``flow/gds.sh``, with the scripts of 16e4170, which are the same
for these stages at commit cbfe944. Its ECO stage was **not** applied:
``8_eco.odb`` is a copy of ``8_route.odb``, which is what ``flow/eco.tcl``
writes when it has nothing to do. The ECO's trial on this database (run 13e,
below) had not finished when the time for a sign-off run was reached.

Flow timing on extracted parasitics of ``9_final.odb``
(``flow/timing_check.tcl``)::

    tns max -1.37
    wns max -0.31
    worst slack min -0.17
    setup 10 hold 114 slew 2031 capacitance 85

The whole sign-off run, ``signoff run signoff/gsic.toml -j 7 --out
build/signoff/full --record`` (signoff 1.6d, about 33 minutes), gave::

    SIGNOFF FAIL gsic (not signed off): 21 passed; failed: rtl, routing, drc,
    lvs, clocks, record; open: antenna, slack, electrical; not applicable:
    frozen, rebuilt, levels, faults

Each of the six failed checks failed only on its ``signoff/pending`` row,
whose miss had cleared (``nothing fails under the pending row ...: remove the
row``): the rtl check (FSM recoding and constant registers, fixed in
synthesis), routing, the kit's DRC deck, LVS, the clock checks (clock-pin
slew and port-register skew) and the record, which this run wrote
(``runs/signoff.csv``). Those rows are removed. The tool's lines for the
three classes still open::

    OPEN  antenna      0 of 1 items passed
            fail nets: 114 nets break an antenna rule: net10319 on met4 at
            u_corr_buf.g_bank[3].u_sram.u_macro/din0[7] (ratio 18367.07, at most 6781.76) ...
    OPEN  electrical   11 of 19 items passed
            fail slew/func/ss_100C_1v60: 3116 pins over; worst _123940_/A 2.755 ns (at most 1.5)
            fail capacitance/func/ss_100C_1v60: 115 pins over; worst place9841/X 350.7 fF (at most 198.7)
            fail slew/func/tt_025C_1v80: 15 pins over
            fail capacitance/func/tt_025C_1v80: 3 pins over
            (the same four in mode shift)
    OPEN  slack        46 of 48 items passed
            fail setup/func/ss_100C_1v60: -0.62216 ns (at least 0),
            u_solver.u_factor_mac.total[28]$_DFF_P_/Q to u_solver.u_recip.k1[19]\sky130_fd_sc_hd__dfxtp_1/D;
            20 of 22397 endpoints miss, by 4.535 ns in all
            fail hold/func/ff_n40C_1v95: -0.075201 ns (at least 0),
            u_regs.committed_cancel$_SDFFE_PN1P_/Q to u_order.applied_bits[6]$_SDFFE_PN1P_/D;
            3 of 22397 endpoints miss, by 0.134 ns in all

The DRC check notes that the SRAMs are black boxes and that density was not
checked. Sign-off's setup slack (-0.622 ns) is 0.31 ns worse than the flow's
own extraction (-0.31 ns); its hold (-0.075 ns) is better than the flow's
(-0.17 ns). The worst setup path ends on the constant flops that
``flow/constant_flops.tcl`` keeps.

Figures that the tool records (``runs/signoff.csv``): 89,823 synthesized
cells, 807,775 um2 of cells (taps left out), 4.39 m of wire, 97.9 mW,
setup -0.622 ns, hold -0.075 ns.

The project's own checks on the final database and netlist:

.. list-table::
   :header-rows: 1

   * - Check
     - Result on run 13's final database
   * - ``make check-floorplan PLACED=build/flow/9_final.odb``
     - every check passes except utilization, 45.67% against 43.0%; 0 signal
       paths or vias above met4 in 92,872 routed nets; 8 chains of 1,368
       flops, one lock-up latch
   * - ``make measure``
     - utilization 45.67% (837,218 um2 of cells, taps included, in
       1,833,137 um2 free; band 42 to 44%); clk_core 3.390 to 4.244 ns
       (skew 0.854 ns); clk_cfg 3.597 to 3.688 ns (skew 0.091 ns); aspect
       1.498:1
   * - ``make xprop XPROP_NETLIST=build/flow/9_final.v``
     - pass
   * - ``make scan-sim NETLIST=build/flow/9_final.v``
     - 8 of 8 chains, with the fix of commit cbfe944; before it, chain 4
       failed because the script dropped the backslash inside the name of
       the constant flop that ends the chain

``check_floorplan.tcl`` stopped on the routed database before commit cbfe944
(it read wire shapes with a method that ``dbWire`` does not have); it now
reads wires with the wire decoder, and was seen to fail on a copy of the
database with one met5 wire added (``1 signal wire paths or vias above
met4``).

Of the 837,218 um2 of cells, 15,721 antenna diodes take 39,340 um2 (2.1
points of utilization) and 23,532 taps 29,443 um2. The outline that gives
43% for this cell area, with the plan's macro placement and run 13's aspect
and margins, is a core of 2279.30 x 1523.20 um (4,955 sites by 560 rows,
42.88%, 1.496:1) in a die of 2299.54 x 1544.96 um.

Run 13e: ECO trial
------------------

``flow/eco.tcl`` and ``flow/eco_route.tcl`` of commit a53d150 ran on run 13's
``8_route.odb`` at six threads. On the routed database's own extraction it
found 10 setup and 114 hold endpoints and 2,116 slew or capacitance pins;
``repair_design`` resized 83 cells and added 40 buffers, hold repair added 203
buffers and setup repair resized 8 cells. The 334 new and resized cells were
legalized with the rest locked (largest move 107.3 um). With the nets of the
cells that abut them cleared as well, the ECO's detailed route did not stop
on DRT-1231 in its first attempt, so the retry on that error has not been
exercised yet. Its rounds::

    Number of violations = 7436. 5834. 2802. 1526. 1076. 882. 834. 767. 739.
    463. 393. ... 23. 14. 6. 2. 1. 0.

took 1 h 57 min and left 143 nets over the antenna ratio. The first antenna
round added 1,600 diodes and reopened 17,982 violations; it was at 1,094 after
eight rounds when it was stopped, since a second antenna round would not have
finished in time for a sign-off run. The trial wrote no ECO database and gave
no timing after the ECO.

Run 14: routed with the new tree
--------------------------------

Run 14's global-routed database (tree of 9747926) was detail-routed with the
antenna rounds of a53d150 (diodes with a 20% ratio margin). The router reached
no violation after 29 rounds in 2 h 36 min::

    Number of violations = 88059. 57689. 54566. 16710. 5221. 2376. 1487. 1064.
    760. 533. 246. 198. ... 41. 40. 7. 7. 4. 4. 0.

with 304 nets over the antenna ratio. The first antenna round added 2,518
diodes and reopened 24,262 violations; it was at 250 after sixteen rounds
(933 after ten, 303 after twelve) when it was stopped for time. The stage writes its
database only at its end, so nothing of run 14's detailed route was kept;
commit cbfe944 now writes ``8_route_before_antennas.odb`` ahead of the rounds.

Trial 14w: long nets buffered after the tree
--------------------------------------------

Run 14's repaired database (``6_repair.odb``) got one more pass,
``repair_design -max_wire_length 600 -slew_margin 20 -cap_margin 20``
(713 buffers on 632 nets over 600 um, 54 cells resized), and then the
global-route stage of commit cbfe944 at six threads:

.. list-table::
   :header-rows: 1

   * - At global route
     - Run 14
     - Trial 14w
   * - diodes added (five repair iterations)
     - 12,020
     - 7,937
   * - nets still over the ratio
     - 66 (65 SRAM inputs)
     - 17 (all SRAM inputs)
   * - setup WNS and TNS after repair
     - -0.30 ns, -2.54 ns
     - -0.23 ns, -0.37 ns
   * - hold
     - +0.04 ns
     - +0.02 ns
   * - overflow, wire
     - 0, 5.84 m
     - 0, 5.93 m
   * - design area (macros included)
     - 2,341,525 um2
     - 2,343,440 um2

The repair stage now makes this pass (commit 790d24d). It has not yet been
through detailed routing.

Trials 14d and 14d2: a driver at each SRAM input
------------------------------------------------

The SRAM inputs that stay over the ratio got a driver of their own: a buf_4
placed 10 um outside the macro's edge nearest to each input pin, at the
pin's position (``insert_buffer -load_pins``), 338 in all, then legalized
(largest move 10.1 um), on trial 14w's database. In trial 14d the drivers
were dont_touch, and the global-route repair stopped with
``[ERROR RSZ-3006] Failed to insert buffer before loads for net net13479``
after ``Load pin 'sram_driver_24614279/A' is dont_touch``. In trial 14d2 they
were left free, and timing repair kept all 338:

.. list-table::
   :header-rows: 1

   * - At global route
     - Trial 14w
     - Trial 14d2
   * - diodes added (five repair iterations)
     - 7,937
     - 5,420
   * - nets still over the ratio
     - 17
     - 0
   * - slack before the global-route repair
     - -1.28 ns (TNS -154.64)
     - -3.42 ns (TNS -428.34)
   * - setup WNS and TNS after repair
     - -0.23 ns, -0.37 ns
     - -0.30 ns, -0.72 ns
   * - hold after repair
     - +0.02 ns
     - -0.05 ns
   * - design area (macros included)
     - 2,343,440 um2
     - 2,339,512 um2

The repair stage now places the drivers after the long-net pass (commit
bb53443). Why slack before the global-route repair fell to -3.42 ns, and
which hold path is left at -0.05 ns, has not been looked at; the next full
run reads both from its global-route reports.

What the pass shows
-------------------

* The flow reaches a GDS that passes routing, the kit's DRC deck and LVS. The
  checks still open are antenna, slack and electrical, plus the clock
  insertion and skew targets of run 13's older tree and utilization.
* Antenna repair is the costliest part of routing: each round reroutes about
  as long as the router's tail (30 to 60 minutes here), the diodes (15,721 in
  run 13) take 2.1 points of utilization and most of the slew misses sit on
  diode-laden long nets. The SRAM input nets on met4 break the rule by up to
  3.4 times. Buffering long nets (trial 14w) and a driver at each SRAM input
  (trial 14d2) left no net over the ratio at global route with 5,420
  diodes; whether that holds through detailed routing is for the next run.
* The ECO's detailed route on a routed block of this size costs about two
  hours at six threads, which only a pass with several hours left can afford.
