Run 22: clock tree ECO rounds on run 20's route
=================================================

Run 22 takes run 20's routed database through new rounds of the ECO stage
(``flow/eco.tcl``, ``ECO_FIRST_ROUND=4``), which edit the clock tree on the
routed database with sign-off's RC. Rounds 1 to 3 are run 20's, unchanged in
content, so a ``make signoff`` from an empty build folder repeats them before
the new rounds. The stage ran at eight threads. Run 22n is the narrowed
revision's placement, clock tree and global route with the placement made
routability driven.

Cause
-----

The tree is built and balanced on placement estimates (``flow/cts.tcl``).
On run 20's routed database, at ss with the extracted wires, ``make measure``
read clk_core at 3.067 to 4.099 ns and clk_cfg at 2.607 to 3.708 ns, and
sign-off found 14 clock pins over 150 ps of slew at tt. A probe of every tree
net (driver, output slew, registers below) found three causes:

- Tree cells placed where the centroid of their sinks falls over a macro are
  pushed to that macro's edge. ``clk_cfg_level1_1794`` stood at RES0's top edge
  (1195, 454 um) while its driver and its main load sat under RES0's bottom
  edge, so that its registers (``u_regs.shift``, ``u_regs.status_clear``) came
  at 3.708 ns. The hold misses at sign-off on ``cfg_wdata[0]`` capture into
  those registers.
- Inverters of the upper tree drive routed nets much longer than their
  estimates. ``clk_core_gated1_150`` (factor clock) stood at the mouth of the
  gap between RES0 and CORR1 and drove leaves 900 um east, at 0.653 ns of
  slew; its leaves are the 14 pins over the slew limit at tt. The root
  inverter drove 0.551 pF at 0.560 ns.
- Balancing delay cells placed where the estimate read a branch early sit on
  branches that the routes made late. ``clk_core_delay_2242`` took 0.877 ns
  behind a 0.513 ns slew, on the latest register of the block
  (``u_solver.g_e_half[4].u_store``).

Fix
---

``flow/eco_clock.tcl`` adds three kinds of ECO round, timed at ss on the
source round's extracted parasitics. Except for the delay cells put at early
subtrees, the first two edit only subtrees whose latest register comes after
3.40 ns:

- A tree round moves a cell beside its driver when the path through it is
  over 300 um longer than the direct one, and gives a cell whose output slew
  is over 0.40 ns a twin beside it for one of two groups of its loads, split
  by position.
- A balance round drives a late leaf from a nearer level-1 inverter of its
  clock, takes out delay cells on late branches where the earliest register
  below stays after 2.90 ns, and puts delay cells at the input of early
  subtrees.
- A repeat round puts a clkbuf_16 among the leaves of a net whose far end
  reaches them with more than 0.55 ns of slew at ss. Twins halve a driver's
  load but not its wire's resistance: after round 4 the leaves of
  ``clk_core_gated1_150``, 900 um away, still saw 0.83 ns at their inputs.
  The 25 leaves over 0.55 ns stand apart from the other 246 over 0.35 ns,
  which lie at 0.50 ns or less.

The stage now runs rounds 4 (tree), 5 and 6 (balance), 7 (repeat), then 8
to 10 with sizing only, to mend the timing that the new tree leaves. From
round 4 on, clock nets may use met2 as well as met3 and met4.

The flow's timing check now runs one corner a session after round 8 and on
the final database, as sign-off does. With both corners in one session it
read no SRAM output over its capacitance limit, and OpenSTA's list of
violators leaves such a pin out even at one corner, though its worst slack
counts it: sign-off's pre-check of round 8's database failed electrical on
CORR1's ``dout1[22]`` at 28.43 fF against 27.56. The check now tests every
SRAM output against its view's limit and found three (``dout1[8]``, ``[22]``
and ``[24]``, 28.11 to 28.43 fF), also on run 20's round 3. Round 9 gave each
a buffer. Rounds 1 to 7 keep the joint check, since it is the one they were
made with.

Trials that were not kept
-------------------------

The first trial routed the clock rounds with clock nets on met3 and met4
only. Its balance round took out ``clk_core_delay_1968`` beside
``clk_core_level3_1767`` in the gap, and the merged net from
``clk_core_top_1780`` was routed again through the strip under RES0: 2,580
um against 1,079 um before, bounding box from x 803 to 1,574 um and y 34 to
806 um. Its 381 registers came 0.3 to 0.9 ns later (clk_core up to 4.428 ns).
The twin of ``clk_core_gated1_295`` at the gap's mouth made the same detour.
With met2 allowed, the same twin's net runs directly (bounding box 1,316 to
1,459 um by 412 to 502 um).

A second tree round after round 6 gave the root a second twin, a third
clkinv_16 on the clk_core port net, which the SDC drives from a buf_4. Every
register came about 0.2 ns later (clk_core 3.114 to 3.785 ns, 5,037
registers after 3.40 ns), and the balance round after it took out 212 delay
cells and left 914 registers after 3.5 ns, against 82 after round 6. Both
rounds were dropped, and the stage went on from round 6.

Rounds
------

Figures are from the flow's check at sign-off's RC after each round's route,
and from a probe of the clock pins at ss on the same parasitics (the pins
that ``make measure`` reads).

.. list-table::
   :header-rows: 1

   * - Round
     - Edits
     - clk_core
     - clk_cfg
     - Setup and hold endpoints missed
   * - 3 (run 20)
     - 
     - 3.067 to 4.099 ns
     - 2.607 to 3.708 ns
     - 0 and 0
   * - 4, tree
     - 1 cell moved, 11 twins; 13 cells, 68 nets
     - 2.808 to 4.272 ns
     - 2.605 to 3.059 ns
     - 0 and 5
   * - 5, balance
     - 41 delay cells out, 5 in; 37 nets
     - 2.913 to 3.891 ns
     - 2.970 to 3.113 ns
     - 0 and 1
   * - 6, balance
     - 12 delay cells out, 1 leaf driven anew; 11 nets
     - 2.913 to 3.841 ns
     - 2.967 to 3.110 ns
     - 0 and 1
   * - 7, repeat
     - 6 repeaters; 6 cells, 22 nets
     - 2.913 to 4.008 ns
     - 2.967 to 3.110 ns
     - 0 and 3
   * - 8, sizing
     - hold repair
     - unchanged
     - unchanged
     - 0 and 0; 3 SRAM outputs over their limit on the check by corner
   * - 9, sizing
     - 3 SRAM output buffers; 3 cells, 10 nets
     - 2.913 to 4.008 ns (``make measure``)
     - 2.967 to 3.110 ns
     - 0 and 0 at both corners; no slew or capacitance miss

Round 10 had nothing to mend. Wall times at eight threads: round 4 18
minutes, round 5 40 (its route's tail), round 6 48 (an antenna round), round
7 4, round 8 8, round 9 11, in all 129 minutes after run 20's three rounds
(75). Routes were clean after each round, and no antenna net was left.

The latest clk_core register is CORR3's ``clk0`` (4.008 ns), whose leaf
inverter sits at the top of the gap between RES1 and CORR3, 490 um from its
level-1 driver, behind round 7's repeater; the next are the factor clock's
leaves east of CORR1 (3.74 ns), which the repeaters made later by about 0.2
ns while taking their slew from 0.198 to under 0.14 ns at tt. 207 of the
10,914 clock pins come after 3.5 ns. The earliest registers (2.913 ns) are
on the factor clock's branch that round 4's twin left with three loads.

Arrivals at ss, from a probe of round 7's extracted parasitics (``make
measure`` on the final database reads the same least and most):

.. list-table::
   :header-rows: 1

   * - Clock, pins
     - Least
     - Mean
     - Most
   * - clk_core, 10,902 flops
     - 2.913 ns
     - 3.220 ns
     - 3.740 ns
   * - clk_core, 12 SRAM clock pins
     - 3.062 ns
     - 3.304 ns
     - 4.008 ns
   * - clk_cfg, 43 flops
     - 2.967 ns
     - 3.043 ns
     - 3.110 ns

Final database
--------------

The final stage, GDS and the timing check took 3 minutes. On the flow's
check by corner at sign-off's RC: setup WNS 0.00 at both corners (no
endpoint misses), worst hold slack +0.03 ns at ff, no slew or capacitance
miss. ``make checks``: the floorplan check, ``xprop`` and ``scan-sim`` (8 of
8 chains) pass; ``make measure`` gives utilization 43.91%, aspect 1.500:1,
clk_cfg 2.967 to 3.110 ns (skew 0.143 ns, both met) and clk_core 2.913 to
4.008 ns (skew 1.095 ns, both missed, pending).

Sign-off
--------

The whole sign-off run (``signoff run signoff/gsic.toml --record -j 14``,
commit 45fdca6, ``runs/signoff.csv``) took 30 minutes and gave **SIGNOFF
PASS: 29 checks passed**, with frozen, rebuilt, levels, faults and record
not applicable. Before it, a run of slack, clocks and electrical alone
failed only on the pending rows for those checks, which were then removed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 20 (round 3)
     - Run 22 (round 9)
   * - setup slack at ss, func
     - +0.009 ns
     - +0.227 ns
   * - hold slack at ff, func
     - -0.098 ns
     - +0.030 ns
   * - hold slack at tt, func
     - -0.072 ns
     - +0.085 ns
   * - clock slew at tt
     - 151.8 ps on 14 pins over 150
     - within 150 ps
   * - slew and capacitance misses at ss
     - 6 and 1
     - 0 and 0
   * - router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
   * - static IR drop (estimate)
     - passes
     - 0.047%, 0.84 mV

The sign-off notes that paths through the SRAMs and the power and IR figures
are estimates, since the SRAMs have a typical view only.

This is the base's sign-off configuration alone. ``make measure`` still fails
on clk_core's insertion and skew (pending), the run was not one ``make
signoff`` from an empty build folder, and the narrowed revision has no
routed database, so the block is not signed off.

Views
-----

``make views compare-views`` on the final database (three threads, about 4
minutes): all 156 comparisons lie within 0.4 ps of the block's flat timing.
The views' clock insertion (``min_clock_tree_path`` and
``max_clock_tree_path``, without the port's driving cell): clk_core 2.337 to
3.377 ns at ss, 1.316 to 1.965 ns at tt and 0.881 to 1.320 ns at ff; clk_cfg
2.777 to 2.913, 1.526 to 1.603 and 1.011 to 1.073 ns.

Narrowed revision (run 22n)
---------------------------

Run 20's narrowed revision overflowed by 540 at global route. A reading of
its repaired database found the gap between RES0 and CORR1 short of vertical
capacity across its top (x 1,380 to 1,477 um, y 427 to 448 um, every gcell 1
to 4 over), with 303 signal and 33 clock nets from the gap's cells into the
channel against 241 and 27 in the base; three quarters of the overflowed
gcells lay over the macros, spill of 15 to 20 nets pushed out of the gap.
Global routes alone on that database:

.. list-table::
   :header-rows: 1

   * - Change
     - Overflow (met1, met2, met3, met4)
     - Wire
   * - none (run 20n)
     - 540 (49, 96, 197, 198)
     - 6.02 m
   * - clocks on met2 to met4
     - 253 (26, 90, 86, 51)
     - 5.92 m
   * - tree cells above the leaves moved to the median of their pins, clocks on met2 to met4
     - 221 to 264 in four variants
     - 5.92 to 5.97 m
   * - routability-driven placement at 0.575, clocks on met3 and met4
     - 0
     - 6.16 m
   * - routability-driven placement at 0.575, clocks on met2 to met4
     - 0
     - 6.15 m

Moving the tree cells changed the overflow by no more than the noise and
made clk_core's latest register up to 1.2 ns later, so it was not kept. On
the routability-driven placement, global-route parasitics read clk_core at
2.58 to 4.96 ns with clocks on met3 and met4 and 2.56 to 3.89 ns with met2
added. Both changes are in the narrowed revision's own wrappers.

``make`` then built the narrowed revision from the floorplan to global route
at seven threads: placement 41 minutes, the tree (clk_core 2.600 to 2.989 ns
on placement parasitics, clk_cfg 2.575 to 2.815 ns), repair, and global
route with no overflow and 6,154,634 um of wire, equal to the trial's to the
micron (placement at four and seven threads gave the same result). Before
repair the estimate read -2.54 ns; after the second repair 0.00 ns, hold
+0.09 ns. Detailed routing started at seven threads; its first three passes
left 111,200, 78,501 and 73,325 markers, against 89,256, 58,717 and 55,477
for the base in run 20, and it was stopped 82 minutes in, during the fourth,
to leave the machine to the base's sign-off. The narrowed revision has no
routed database.

Not done
--------

- clk_core insertion and skew are missed (pending rows). The tree builder
  still puts tree cells at macro edges; a change there would rebuild the
  base from its clock tree.
- ``make signoff`` was not run from an empty build folder on these commits.
  Rounds 1 to 3 are run 20's; rounds 4 to 9 ran in this run with restarts
  at the round boundaries (``ECO_FIRST_ROUND``), and the dropped trial
  rounds are described above.
- Round 6 drove a leaf away from ``clk_core_level1_1719_twin``, which was left
  driving only an antenna diode on a 620 um wire: the rule that takes out a
  driver with no load left counts the diode as a load.
- The narrowed revision was not routed; no views, pin comparison on finals
  or sign-off for it.
- Release 1.0 was not made.
