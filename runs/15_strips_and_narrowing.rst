Fourth pass: outline at 43%, strips kept for routing, narrowed revision
=======================================================================

Run 15 is the base built from an empty build folder with the flow of this
pass: the outline derived from run 13's final cell area (commit 613f5e5), the
SRAM Liberty with its 0.5 ns default slew limit kept, 0.30 ns of setup margin
in both repair stages, sign-off's RC in the routed timing, one antenna round
at most, and soft placement blockages over the strips beside the macro rows.
It ran as ``make signoff`` on commit 613f5e5 up to global routing (15a),
resumed from global placement twice with the blockage commits (15b, 15), and
from detailed routing on 14 threads. Run 15n is the narrowed revision built
beside it from run 15's stitched database.

Global routing overflow
-----------------------

Run 15a (no blockage, eight threads) stopped in the global-route stage::

    Total          1374903        600502           43.68%             2 /  4 / 105
    Error: grt.tcl, 59 grt: 105 overflows left after global routing

The congestion report placed the overflows at x 931 to 952 and 1366 to
1380 um, y 0 to 48 um, which are the two lower corners of RES0, where the
strip under the macro opens into the gaps beside it. A picture of the
repaired database showed the strip under RES0 and both gaps packed with
cells. Each SRAM has its write port, its first read port and most address
pins on the edge that faces its strip (32 ``din0``, 32 ``dout0``, four
``wmask0`` and one to two ``addr0`` pins on met4), so about 70 nets a macro
leave through the strip and turn into a gap at the macro's corner. Sixty
rip-up iterations in place of thirty left 108 overflows, and taking the met3
adjustment off the strips left 834, so the router's settings were not the
cause.

Run 15b kept the global placer out of the eight gaps with soft blockages.
The logic moved into the strips and the channel, and the route overflowed by
3,328 around both residual banks (x 800 to 1400 um, in and beside both
strips). Run 15 keeps the placer out of both strips instead, and the gaps take
the logic::

    Total          1375444        592505           43.08%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - Run
     - Soft blockages
     - Overflow at global route
   * - 15a
     - none
     - 105
   * - 15a, 60 iterations
     - none
     - 108
   * - 15a, no met3 adjustment in the strips
     - none
     - 834
   * - 15b
     - the eight gaps beside the macros
     - 3,328
   * - 15
     - the two strips
     - 0

Run 15 kept 4,324 diodes at global route, with no net over the ratio and no
overflow. Before its global-route repair the worst slack read -1.94 ns on
global-route parasitics, against +0.31 ns on the placement estimate after the
repair stage. The repair brought it to +0.036 ns, short of its 0.30 ns margin,
and hold to +0.064 ns. That gap between the two estimates has not been traced
to its paths yet.

Timing against sign-off
-----------------------

The timing check of the flow now extracts each corner with the kit's calibre
rules (maximum RC at ss, minimum at ff) and the kit's via resistances, as
sign-off does (``flow/extract.tcl``). On run 15's final database, made from
the routed database before its antenna round and without the ECO, the flow's
check and the whole sign-off run read:

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow (``timing_check.tcl``)
     - Sign-off
   * - setup WNS at ss
     - -0.464 ns
     - -0.4637 ns
   * - setup TNS at ss
     - -1.37 ns (6 endpoints)
     - -1.371 ns (6 endpoints)
   * - hold at ss
     - 0.419 ns
     - 0.4192 ns
   * - setup at ff
     - 4.052 ns
     - 3.9894 ns
   * - hold at ff
     - 0.048 ns
     - 0.0483 ns
   * - slew and capacitance misses at ss
     - 137 and 11
     - 137 and 11

The figures agree within 1 ps but for setup at ff, where the two reports
start from different paths. In run 13 the platform's own rules read setup
0.31 ns better than sign-off. Repair now aims at sign-off's figure. Global
route still reads setup about 0.5 ns better than the extraction (+0.036 ns
there, -0.464 ns routed), so the 0.30 ns repair margin was not enough at
global route.

The worst path runs in lane 1, from ``g_lane[1].u_lane.op_c_i[3]`` through the
partial-product adder into ``part_q_low[26]``::

    fail setup/func/ss_100C_1v60: -0.46373 ns (at least 0),
    g_lane[1].u_lane.op_c_i[3]$_DFF_P_/Q to g_lane[1].u_lane.part_q_low[26]$_DFF_P_/D;
    6 of 22397 endpoints miss, by 1.371 ns in all

The reciprocal's seed path of run 13 (``u_factor_mac.total`` to ``u_recip.k1``)
no longer misses. At placement its worst stage was the seed flop's input, a
``nand2_1`` driving 61 fF at 0.98 ns of slew, which repair mended by sizing.

Whole sign-off run
------------------

``signoff run signoff/gsic.toml -j 8 --out build/signoff/full --record``
(signoff 1.6d, 24 minutes, beside the detailed router) on that final
database gave::

    SIGNOFF OPEN gsic (not signed off): 25 passed; open: antenna, slack,
    electrical; not applicable: lock, frozen, rebuilt, levels, faults, record
    OPEN  antenna      113 nets break an antenna rule: _001724_ on met2 at
          u_out_fmt.so_tdest[0]$_DFF_P_/D (ratio 500.10, at most 400.00) ...
    OPEN  electrical   slew/func/ss_100C_1v60: 137 pins over; worst ANTENNA_2154/DIODE
          2.052 ns (at most 1.5); capacitance/func/ss_100C_1v60: 11 pins over;
          worst place9578/X 268.8 fF (at most 198.7)
    PASS  goals        3 of 3 items passed

Hold passes at every corner (+0.048 ns at ff), and so do the clock checks, the
routing check, the kit's DRC deck (SRAMs as black boxes, density not checked),
LVS, IR drop and the die-area goal (3.498 mm2 against 3.56). None of the 113
antenna nets ends at an SRAM pin, against 109 of 114 in run 13. The database
that sign-off read predates the antenna round, which left 12 of the 113.

Own checks on the same final database (``make checks``): the floorplan check
passes every item, utilization 43.55% (826,779 um2 of cells in 1,898,337 um2
free); ``make xprop`` and ``make scan-sim`` (eight chains) pass; ``make
measure`` fails on clk_core only:

.. list-table::
   :header-rows: 1

   * - Clock
     - Clock pins
     - Least
     - Most
     - Skew
   * - ``clk_core``
     - 10,914, 12 of them on macros
     - 3.044 ns
     - 3.794 ns
     - 0.750 ns
   * - ``clk_cfg``
     - 43
     - 2.870 ns
     - 3.222 ns
     - 0.352 ns

The arrivals are at ss with sign-off's maximum RC. The measure script gives
the least and most arrival only, and the mean and the split between flops
and macros were not measured.

Detailed routing and the ECO
----------------------------

The router started from 85,497 violations after its first pass, of which
45,426 were met1 shorts and 12,045 met1 spacing faults, and reached none in 76
minutes on 14 threads. met1 carries 1.49 m of the 4.29 m of wire, the most of
any layer, with a global-route adjustment of only 0.20 there. The antenna
round on the 113 nets put in 295 diodes, started again from 12,879 violations
and took 60 minutes to reach none, leaving 12 nets over the ratio. The
database before the round is kept as ``8_route_before_antennas.odb``.

The ECO stage then read 7 setup endpoints, no hold endpoint and 164 slew and
capacitance pins on the routed database, and changed 21 cells, with 116 nets
to route again::

    eco: 7 setup and 0 hold endpoints miss on the routed database, 164 pins over a slew or capacitance limit
    eco: 21 cells added or resized, 116 nets to route again

The ECO's router ran in its first attempt, so its DRT-1231 retry was not
exercised. It reached no violation in 25 minutes on 14 threads, including one
antenna round (35 diodes on the 12 nets, 2 nets left). The flow's timing
check on the ECO database, at sign-off's RC::

    eco: 5 setup and 0 hold endpoints miss after the ECO, 21 pins over a slew or capacitance limit
    tns max -1.22
    wns max -0.34
    worst slack min 0.05

.. list-table::
   :header-rows: 1

   * - Figure, flow's check at sign-off's RC
     - Routed, before the antenna round
     - After the antenna round and the ECO
   * - setup WNS and TNS at ss
     - -0.464 ns, -1.37 ns, 6 endpoints
     - -0.337 ns, -1.22 ns, 5 endpoints
   * - hold at ff
     - 0.048 ns
     - 0.051 ns
   * - slew and capacitance pins
     - 137 and 11
     - 20 and 1
   * - antenna nets
     - 113
     - 2

repair_timing without margin could not close the last five setup endpoints,
which sit behind about 35 cells of logic in the lanes. No sign-off run has
been made on the database after the ECO.

Narrowed revision
-----------------

Run 15n took run 15's stitched database (``flow/narrow/netlist.tcl`` writes it
without taps) into the narrowed floorplan: the strip is 84.32 um, 31 rows
holding 190,911 um2, a tenth of the base's 1,898,337 um2 free, and all 259
pins were copied from the base. ``make compare-pins`` on both floorplans and
on both power-grid databases found no moved pin (44 west, 76 east and 116
south pins unchanged, 23 north pins moved in y only). The run went at low
priority beside run 15, so its stage times are not given.

Its repair stage first stopped on the base's resizer cap::

    [WARNING RSZ-0062] Unable to repair all setup violations.
    [ERROR RSZ-0025] max utilization reached.

The resizer counts the macros, and the same cell area in a core 5.6% smaller
reads 72% there. The cap is now 74% on the narrowed revision, which leaves
standard cells two points above its band as 70% does on the base. The repair
then met setup and hold on the placement estimate with 1,428 hold buffers,
but global routing overflowed::

    Total          1248599        689835           55.25%             6 /  6 / 508

Most of the overflow lies in the upper channel, y 900 to 1100 um, at the
mouths of the gaps beside RES1 and CORR3 and near the east pins, where the
channel is 84 um shorter than the base's. That cause and its fix are open.

Not run
-------

- No sign-off run covers the database after the ECO. Its final stage was
  running when this record was written.
- ``make signoff`` has not run both revisions in one go, and ``make views``
  and ``make compare-views`` have not run on a routed database.
- CI was not timed on a clean clone in this pass.
