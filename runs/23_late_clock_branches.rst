Run 23: a clock round for the late branches
===========================================

Run 23 takes run 22's round 9 (``build/flow/8_eco_9.odb``) through a new
round 10 of the ECO stage (``flow/eco.tcl``, ``ECO_FIRST_ROUND=10``), which
speeds up the clk_core branches that were still late, and then through the
final stage, the own checks, the views and the whole sign-off run. Rounds 1
to 9 are run 22's, unchanged in content. The stage ran at eight threads,
beside the narrowed revision's detailed route at seven.

Cause
-----

After round 9, ``make measure`` read clk_core at 2.913 to 4.008 ns (skew
1.095 ns), with 207 of its 10,914 clock pins after 3.5 ns. A probe of every
tree net at ss on round 9's extracted parasitics (driver, load, output slew,
registers below) and the expanded clock paths of the latest pins found three
causes:

- Round 4's twin of the factor clock's level-2 buffer,
  ``clk_core_gated2_151_twin`` (clkbuf_16), took one of two groups of loads
  split by position. All eight of its level-1 inverters stand beside it, so
  the split was blind to lateness: it drove 0.337 pF at 0.515 ns of slew
  (0.558 ns of delay), and behind it the three branches that run 850 um east
  to the factor MAC's registers came at 3.64 to 3.74 ns (202 pins).
- Round 7's repeaters stand among their leaves, at the far end of 490 to
  880 um wires. The far end's slow edge (0.49 to 0.56 ns) gave each repeater
  0.47 to 0.52 ns of delay, more than the wire itself (0.16 ns).
- CORR3's ``clk0`` is clocked alone by a leaf inverter at the top of the gap
  between RES1 and CORR3. The gap's mouth is full on met2 to met4, so the
  wire from its level-1 inverter, 490 um away, is routed round through the
  gap between RES0 and RES1 and along the top edge: 1,993 um, with 0.42 pF on
  the level-1 inverter. Round 7's repeater beside the leaf made the pin 0.17
  ns later (3.841 to 4.008 ns), since the repeater's input took the whole
  wire's slow edge.

Fix
---

A late round (``ECO_CLOCK=late`` in ``flow/eco_clock.tcl``) is round 10, and
rounds 11 and 12 size as rounds 8 and 9 do:

- A late leaf that clocks one macro pin alone is fed from above: from the
  lowest ancestor whose output comes at least 1.0 ns before 3.40 ns, through
  one new cell of the chain's polarity beside it, and a cell that then drives
  nothing is taken out. CORR3's ``clk0`` is fed from ``clk_core_level3_1772``
  through a clkinv_8, and the repeater goes.
- A tree cell with an output slew over 0.40 ns and late registers, which the
  clock port does not drive, gets a twin beside it for its late loads within
  300 um. ``clk_core_gated2_151_twin`` gets one for its three late branches.
- The repeater of a late branch more than 300 um from its driver moves
  halfway between the driver and the centre of its loads (three of the
  factor clock's).
- Antenna diodes on the clock nets that the round routes again move beside
  the net's driver. The diode that stood at CORR3's ``clk0`` had kept the
  level-1 inverter's wire at 1,922 um after its far load had gone.

Trials that were not kept
-------------------------

The first trial gave ``clk_core_level1_1724`` a twin for its latest load (the
repeater before CORR3's ``clk0``) and moved that repeater halfway. The twin's
wire went the same way round (1,667 um for 245 um apart, far-end slew 0.569
ns), the pin came at 4.073 ns, and the twin's input slowed
``clk_core_level2_1748``'s other 47 registers by 0.04 ns. The factor clock's
branches came at 3.343 to 3.471 ns, as in the round kept. The twin rule now
leaves loads farther than 300 um to other rules, and a cell whose loads the
round has already changed.

The second trial fed CORR3's ``clk0`` through a clkinv_16 and took the old
diodes out. Its route stopped with signal 11 in ``repair_antennas``
(``dbInst::getBBox`` in ``setDiodeLoc``): the tool names a new diode
ANTENNA_ and the count of diodes plus one, so that with ANTENNA_3240 taken out
the next name, ANTENNA_6160, was already used. The diodes now move instead.
With that, the pin came at 2.854 ns, 0.50 ns after ``clk_core_level3_1772``'s
output, and the clkinv_16's input raised that buffer's slew from 0.177 to
0.235 ns, which put 24 pins of its other branches at 3.50 to 3.54 ns (skew
0.687 ns). The feed cell is now a size 8: half the input load, and a slower
edge into the long wire.

Round 10
--------

Edits: 1 leaf fed from above (1 clkinv_8 in, 1 repeater out), 1 twin for
late loads, 3 repeaters moved halfway, 1 diode moved; 6 cells and 39 nets
routed again. The route ended with no router violation; its antenna step found 2 nets,
which 3 diodes and one more route mended. On the flow's check by corner
at sign-off's RC no setup or hold endpoint missed and no pin was over a slew
or capacitance limit, so rounds 11 and 12 had nothing to mend. Wall time 17
minutes at eight threads.

Arrivals at ss, from a probe of round 10's extracted parasitics, the pins
that ``make measure`` reads:

.. list-table::
   :header-rows: 1

   * - Clock, pins
     - Least
     - Mean
     - Most
   * - clk_core, 10,902 flops
     - 2.913 ns
     - 3.209 ns
     - 3.493 ns
   * - clk_core, 12 SRAM clock pins
     - 3.061 ns
     - 3.217 ns
     - 3.337 ns
   * - clk_cfg, 43 flops
     - 2.967 ns
     - 3.043 ns
     - 3.110 ns

clk_core is within both targets, by 7 ps on insertion (3.493 ns against 3.5)
and 20 ps on skew (0.580 ns against 0.6): 78 pins lie within 50 ps of the
limit, on ``clk_core_level1_1722``'s branch and the factor clock's twin
branches. CORR3's ``clk0`` comes at 3.296 ns.

Final database
--------------

The final stage, GDS and the timing check took 3 minutes at eight threads,
and ``make checks``, ``make views compare-views`` and a sign-off run of
slack, clocks and electrical alone took 6 more, side by side. On the flow's
check by corner at sign-off's RC: no setup endpoint misses at either corner,
worst hold slack +0.03 ns at ff, no slew or capacitance miss. ``make
checks``: the floorplan check, ``xprop`` and ``scan-sim`` (8 of 8 chains)
pass, and ``make measure`` passes every target: utilization 43.92%, aspect
1.500:1, clk_core 2.913 to 3.493 ns (skew 0.580 ns) and clk_cfg 2.967 to
3.110 ns (skew 0.143 ns), on the routed wires extracted at the slow corner's
maximum RC. ``signoff/pending`` is empty and has been removed.

Sign-off
--------

The whole sign-off run (``signoff run signoff/gsic.toml --record -j 8``,
signoff 1.6d, commit b94ff7d, ``runs/signoff.csv``) took 24 minutes beside
the narrowed revision's detailed route and gave **SIGNOFF PASS: 29 checks
passed**, with frozen, rebuilt, levels, faults and record not applicable.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 22 (round 9)
     - Run 23 (round 10)
   * - setup slack at ss, func
     - +0.227 ns
     - +0.181 ns
   * - hold slack at ff, func
     - +0.030 ns
     - +0.047 ns
   * - hold slack at tt, func
     - +0.085 ns
     - +0.085 ns
   * - clock slew at tt (sign-off's figure)
     - within 150 ps
     - 133.4 ps
   * - slew and capacitance misses
     - 0 and 0
     - 0 and 0
   * - router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
   * - static IR drop (estimate)
     - 0.047%, 0.84 mV
     - 0.047%, 0.84 mV

Worst paths at sign-off: setup at ss from
``u_solver.u_factor_mac.total[14]`` to ``u_solver.u_recip.seed_neg1[0]``
(+0.181 ns, the factor MAC into the reciprocal's seed, as in runs 13 to 22),
hold at ff from ``cfg_awaddr[5]`` to ``u_regs.turnaround_clear`` (+0.047 ns),
and hold at tt from ``rst_cfg_n`` to ``u_cfg_reset.stage[0]`` (+0.085 ns).
Figures on paths through the SRAMs and the power and IR figures are
estimates, since the SRAMs have a typical view only.

This is the base's configuration alone, on a database whose ECO rounds ran
with restarts at round boundaries (rounds 1 to 3 run 20's, 4 to 9 run 22's),
not one ``make signoff`` from an empty build folder, and the narrowed revision
has no routed database yet, so the block is not signed off.

Views
-----

``make views compare-views`` on the final database (two threads): all 156
comparisons lie within 0.4 ps of the block's flat timing. The views' clock
insertion (``min_clock_tree_path`` and ``max_clock_tree_path``, without the
port's driving cell): clk_core 2.337 to 2.887 ns at ss, 1.316 to 1.677 ns at
tt and 0.881 to 1.138 ns at ff; clk_cfg 2.777 to 2.913, 1.526 to 1.603 and
1.011 to 1.073 ns.

Repeatability (run 23v)
-----------------------

Rounds 8 to 12 ran a second time from round 7's database and reports, copied
into a folder of their own (``ECO_FIRST_ROUND=8``, eight threads, 38 minutes,
beside the narrowed route). Rounds 8 and 9 were made in run 22 with the check
by corner introduced between them, so they had not been seen to repeat. The
second 8_eco_10 has the same instances, masters, locations, orientations,
connections and wire lengths as the first (a listing of all 226,769 of them
compared equal), the same extracted SPEF but for its date line, and the same
violator counts at both corners.

A local run of ``.ci/run`` on a clean clone of commit b94ff7d, with an empty
HOME, passed in 35 minutes (2,103 s); global placement took 32 of them.

Synthesis does not repeat. Two runs of ``make synth`` in one folder of that
clone, and a third in another, gave netlists that differ from line 513,018
of 1_synth.v on: the buffers that Yosys's ``insbuf`` adds for pass-through
wires are numbered in another order. Compared as a multiset of cells with
their pin connections, instance names aside, the netlists are the same
(89,823 cells each). Running Yosys with address randomisation off
(``setarch -R``) did not change this. Placement reads the cells in their
order, so a ``make signoff`` from an empty folder builds the same circuit but
another layout than run 20's; runs 20 to 23 rest on run 20's netlist.
Commit 81b5290 adds ``scripts/canonical_netlist.py`` after synthesis, which
numbers those buffers by the names of their output nets and leaves the rest
as it is. Applied to the three netlists above it gave three identical files,
and in a clean clone of that commit a second ``make synth`` in another build
folder gave the same 1_synth.v, byte for byte, as the continuous
integration's run before it. On a netlist without a tie cell the script
stops with its message. No layout has been built from the new netlist yet.

Narrowed revision (run 23n)
---------------------------

The narrowed revision's detailed route ran by make from run 22n's global
route (flow of commit b68b3c8, unchanged up to the route since), at seven
threads beside the base's runs. Its first route took 4 h 53 min to no
router marker, against about two hours for the base: passes 0 to 2 left
111,200, 78,501 and 73,325 markers as in run 22n (the route repeats), pass 3
29,382, and passes 9 to 19 took 12 to 16 minutes each on 1,784 to 70
markers, most of them nearly on one thread. Pass 39 reached none.

The markers of the tail sat at CORR3's south-east corner: of the 125 listed
after pass 16, 108 lay within x 2,140 to 2,240 um and y 940 to 1,000 um, on
met1 and met2 (77 shorts, 47 spacing). In the narrowed floorplan CORR3's
bottom edge is at y 984.79 um, and the east pins keep the base's positions,
up to y 964.76 um (``cr_tuser[0]``), so the top of the east pin column lies 20
um below the macro's corner, where the base has 104 um. The nets into those
pins squeeze between the pin column, the macro's corner and the channel east
of CORR3 (x 2,169 to 2,274 um). This was read from the router's marker
report; no fix has been tried.

The clean first route was written (``8_route_before_antennas.odb``, 4,720,892
um of wire). Its antenna check then found 167 nets and 232 pins over the
ratio; the repair added 449 diodes, and the second route began at 27,664
markers and had come to 6,171 after four passes (25 minutes) when it was
stopped. The narrowed revision therefore has no
routed database yet, and no ECO, views or sign-off. The next step is the
antenna round from the saved first route; the base's first route had left
its antenna step far less to do (its second route began at 11,750 markers).
