Run 24: clock rounds at global route, the narrowed route's antenna round, CI placement
====================================================================================

Run 24 has five parts. 24g compares the clock arrivals of run 20's base at
three stages, and finds that the global route already shows what the ECO's
clock rounds mend. 24c runs those rounds on run 20's global route, routes the
result, and became ``flow/grt_clock.tcl`` (commit 9fbcf35). 24n resumes the
narrowed revision's detailed route at its antenna round and starts its ECO.
24p times the global placement stage, and 24ci is continuous integration on a
clean clone after CI's placement was made wire-length driven. 24b is the base
from an empty build folder on the flow with the new stage.

Clock arrivals by stage (run 24g)
---------------------------------

Run 20's tree has reached the routed database in one piece: its global route
(``7_grt.odb``) and its detailed route before the ECO (``8_route.odb``) are
the databases that runs 20 to 23 continued from. A script read every register
clock pin's latest rising arrival at ss on three sets of parasitics, two
threads each:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - clk_core, 10,914 pins
     - clk_cfg, 43 pins
   * - placement estimate, clock nets on met4 (as ``flow/cts.tcl`` sees them)
     - 2.487 to 2.974 ns
     - 2.549 to 2.990 ns
   * - ``estimate_parasitics -global_routing`` on the global route
     - 2.928 to 4.227 ns
     - 2.673 to 3.534 ns
   * - routed, extracted at sign-off's maximum RC (``8_route_slow.spef``)
     - 3.068 to 4.099 ns
     - 2.607 to 3.714 ns

Pin by pin, the route came 0.607 ns after the placement estimate on average
(sd 0.084 ns, up to 1.288 ns), and 0.148 ns after the global-route estimate
(sd 0.051 ns, -0.469 to +0.280 ns); clk_cfg's pins came 0.014 ns before the
global-route estimate (sd 0.090 ns). The tree is built and balanced on the
first line, which hides the late branches. The global route shows them:
review row L14's causes (tree cells at macro edges far from their loads,
slow outputs through the gap mouths) are in its guides, and the ECO's clock
rounds, each followed by a detailed route, need not wait for the route.

Clock rounds at global route (trial 24c)
----------------------------------------

The ECO's clock edits (``flow/eco_clock.tcl``: tree, balance twice, repeat,
late) ran in one session on run 20's global route, each followed by
legalization with the other cells locked, an incremental global route and a
new estimate, four threads:

.. list-table::
   :header-rows: 1

   * - After
     - Latest by 3.40 ns (the ECO's aim)
     - Latest by 3.25 ns
   * - start
     - clk_core 2.928 to 4.227 ns, clk_cfg 2.673 to 3.534 ns
     - same
   * - tree round
     - clk_core 2.577 to 3.375 ns, clk_cfg 2.684 to 3.107 ns
     - 2.582 to 3.375 ns, 2.684 to 3.107 ns (11 cells)
   * - first balance round
     - 2.852 to 3.459 ns, 2.931 to 3.210 ns
     - 2.771 to 3.238 ns, 2.867 to 3.085 ns (3 cells)
   * - second balance, repeat and late rounds
     - 2.875 to 3.460 ns (skew 0.585 ns), 2.931 to 3.210 ns
     - nothing more to edit

The first try read arrivals left from the round before: ``arrivals_below``
keeps a cache, which the ECO never meets since each of its rounds has a
session of its own. The second balance round then took out delay cells that
the first had already taken out, and clk_cfg went to 3.686 ns. The cache is
now emptied at the start of each round. With the ECO's aim the latest
clk_core pin would come about 3.61 ns after routing, by the mean difference
above, so the rounds aim 0.15 ns earlier: by 3.25 ns, with the window of
0.50 ns.

Timing was then repaired on the new tree in a session of its own (in the
rounds' session ``repair_timing`` stopped with EST-0104): no endpoint had
negative slack on the global-route estimate, the worst hold slack was
0.00 ns against the first repair's margin of 0.10 ns, and the repair at the
margins (setup 0.30 ns without buffer removal, hold 0.10 ns) sized 38 cells,
added 2 buffers and 46 hold buffers; 3 nets got 4 jumpers. Both steps are
now ``flow/grt_clock.tcl`` and ``flow/grt_repair.tcl`` (commit 9fbcf35),
which on run 20's global route gave the same arrivals and the same repair in
a scratch folder.

The trial's global route was then routed in a folder of its own (five
threads, clocks on met2 to met4, flow/route_antennas.tcl), beside the
narrowed ECO and run 24b. The first detailed route took 2 h 05 min to no
marker. ``scripts/measure_targets.tcl`` on that database, extracted at the
slow corner's maximum RC, with no ECO round:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 23, after ECO rounds 1 to 12
     - Trial 24c, first route, no ECO
   * - clk_core arrivals
     - 2.913 to 3.493 ns
     - 2.860 to 3.376 ns
   * - clk_core skew
     - 0.580 ns
     - 0.517 ns
   * - clk_cfg arrivals
     - 2.967 to 3.110 ns
     - 2.860 to 3.059 ns
   * - utilization
     - 43.92%
     - 43.90%

Both clocks meet both targets, clk_core by 0.124 ns on insertion and 0.083
ns on skew, where run 23 met them by 7 and 20 ps after its ten ECO rounds. The route came 0.09 to 0.14 ns after
the global-route estimate at both ends of clk_core's spread, as the mean
difference of run 24g said. The flow's timing check at sign-off's RC, one
corner a session: at ss 7 setup endpoints missed (worst -0.35 ns, total
-1.07 ns), 94 pins over a slew limit and 16 over a capacitance limit; at ff
no hold endpoint missed (worst +0.07 ns) and 3 pins were over a capacitance
limit. Those are the ECO's rounds 1 to 3's work. The antenna check after the
first route found 113 nets (150 pins) and added 330 diodes; the second route
went from 13,883 markers after its first pass to none after pass 26, in 69
minutes, and left 11 nets (16 pins) over the ratio for the ECO's antenna
steps. The stage took 3 h 14 min at five threads. On its routed database:
clk_core 2.858 to 3.375 ns (skew 0.517 ns), clk_cfg 2.858 to 3.061 ns,
utilization 43.94%; at ss 7 setup endpoints missed (worst -0.47 ns, total
-1.25 ns), 94 pins over a slew limit and 14 over a capacitance limit; at ff
the worst hold slack was +0.05 ns, with 2 pins over a capacitance limit.
Slack on paths through an SRAM is an estimate (typical view only). The
trial's database was not taken through the ECO.

The narrowed revision (run 24n)
-------------------------------

Run 23n's first detailed route had ended clean after 4 h 53 min, and its
antenna round was stopped with the work. ``DRT_FROM_CHECKPOINT=1`` (commit
d044a0e) restarts the stage at the antenna round from the database that the
first route left. At eight threads, 69 minutes: the antenna check found the
same 167 nets (232 pins) as run 23n, 449 diodes went in, and the second route
went from 5,655 markers after its first pass to 1,452, 1,134, 500 and 324,
then 3 from pass 25 to pass 40, and none after pass 41 (4,725,261 um). Run
23n's second route, in the same session as its first, had started at 27,664
markers; why the restarted one starts lower was not looked into. After the
route 6 nets (10 pins) were still over the antenna ratio; the ECO's antenna
steps check the whole design.

The ECO's first check then stopped: OpenROAD ended ``flow/timing_check.tcl``
with ``invoked "return" outside of a proc`` (exit 1) after it had written the
joint counts of both corners. Rounds 1 to 7 use that joint check, so the
base built from an empty folder would have stopped there too; the joint
branch now ends in an else (commit 5ce8c34). At sign-off's RC the narrowed
route read 42 setup endpoints missed (worst -0.79 ns, total -9.78 ns), worst
hold +0.02 ns and 620 pins over a slew or capacitance limit.

Of the 621 listed slew and capacitance pins, 447 were antenna diodes on
long nets, 52 placement buffers, 13 SRAM drivers and 11 clock-gated tree
cells. Round 1 (ten threads, from 19:07) buffered 5 SRAM outputs, resized
36 cells for slew and 32 for setup, and gave 385 nets to the router (66
cells added or resized). Its route was at 46 markers after pass 25, two
hours in, and had 11 markers after pass 49, three hours in, when the work
stopped: no round of the ECO was saved.

Global placement's time (run 24p)
---------------------------------

The stage ran alone at six threads on the CI clone's power-grid database
(commit 81b5290), each log line stamped with the seconds since the start:

.. list-table::
   :header-rows: 1

   * - Step
     - From, s
     - To, s
   * - initial placement and Nesterov to overflow 0.634
     - 0
     - 29
   * - timing iteration 1: repair_design (717 resized, 1,184 buffers)
     - 29
     - 215
   * - timing iteration 1: no output, then the resizer's rework of the buffering (83,303 pins, 5,193 buffers out, 3,554 in)
     - 215
     - 1,223
   * - timing iteration 2 (overflow 0.195), the same steps
     - 1,230
     - 1,519
   * - tie cells, port buffers, repair_design, reports
     - 1,519
     - 1,545

The two timing iterations took 24.8 of the stage's 25.8 minutes.

Continuous integration (run 24ci)
---------------------------------

CI's checks of the placed database (taps, rows, utilization, the floorplan
check, scan chains, the early sign-off's constraints) read no timing, so CI
now places by wire length alone (``GPL_TIMING_DRIVEN=0``, commit 4f63f60).
The setting is written into ``gpl_mode`` in the build folder, which is an
input of the placement stage, so a database placed for CI is never taken
for a layout's, and every layout is still placed timing driven. ``.ci/run``
on a clean clone of 4f63f60 with an empty HOME passed in 564 s (9.4 minutes),
against 2,112 s on 81b5290 (run 23), and in 579 s on 92dc8c5, with the clock
rounds at global route and the timing check's fix; global placement took 6.5 minutes,
most of it in the final repair_design. The floorplan check passed on the
stitched database, with cells on 39.70% of the free area against 39.24% on
81b5290's timing-driven placement (limit 44.0%).

The base from an empty build folder (run 24b)
--------------------------------------------

``make route`` at five threads on commit 9fbcf35, in a build folder of its
own, beside the other runs: the first layout of the canonical netlist
(review row L18) and the first with the clock rounds at global route. Stage
times: synthesis 1 minute, floorplan to power grid 1, global placement 23,
stitching and detailed placement 1, clock tree 2, repair 1, global route 4,
clock rounds 1.5, the repair after them 2.4; the detailed route started at
19:59 and had left 84,931 markers after its first pass.

On this netlist's placement the tree came out well before any round: at
global route clk_core 2.651 to 3.080 ns (skew 0.429 ns) and clk_cfg 2.749 to
3.059 ns, where run 20's tree read 2.928 to 4.227 ns. The tree round found
nothing. The balance round, whose window then had a fixed lower edge of
2.75 ns, gave 36 early subtrees a delay cell each and took clk_core to
2.587 to 3.345 ns; the second balance round took 9 out and put 8 in (2.725
to 3.292 ns, skew 0.566 ns), and the repeat and late rounds changed no
figure. The repair after the rounds mended 69 setup and 422 hold endpoints
inside the margins (112 cells sized up, 4 buffers, 1 clone, 5 pin swaps, 421
hold buffers), and 13 nets got 17 jumpers and 8 diodes.

Two fixes followed, each judged on this run's global route in a scratch
folder (three threads):

- The balance window's lower edge follows the clock's latest register when
  that comes before the aim (commit 2d9f0d8): the balance rounds then add
  nothing to this tree.
- The repeat round then buffered ``clk_core_gated1_156``'s 1,079 um net,
  whose nine leaves' inputs had 0.577 to 0.581 ns of slew at ss, over the
  round's 0.55 ns. Among the leaves the repeater made them 3.290 ns, and the
  late round's twin and halfway move 3.308 ns (skew 0.657 ns); halfway from
  the start, 3.248 ns (skew 0.597 ns). The repeater now stands halfway
  (commit 3ff0800).

With both, the rounds leave this tree at 2.651 to 3.248 ns at global route,
a skew of 0.597 ns, where the tree without rounds had 0.429 ns but leaves
over the repeat rule's slew. The rounds in the order tree, repeat, balance
were tried as well: the balance round then gave 35 subtrees delay cells and
overshot to 3.345 ns as before, since a delay cell moves the registers by
more than the 0.25 ns step the round assumes, through the parent nets it
loads; not kept. With that order and a step of 0.35 ns the first balance
round put in 41 delay cells and left 2.585 to 3.230 ns (the earliest
registers came earlier, their parents now loaded by a delay cell's input),
and the second 2.745 to 3.290 ns, a skew of 0.544 ns; not adopted without a
route.

The run's own route, of the global route made before both fixes (2.725 to
3.292 ns), took 2 h 05 min at five threads to no marker. On it, extracted at
the slow corner's maximum RC, ``scripts/measure_targets.tcl`` read clk_core
at 2.797 to 3.494 ns, a skew of 0.697 ns, which misses the 0.6 ns target
before any ECO round, and clk_cfg at 2.944 to 3.051 ns; utilization 43.57%.
The late end came 0.20 ns after its global-route estimate, more than run
24g's mean of 0.148 ns, and the early end 0.07 ns. So on this tree the
rounds at global route did not close clk_core's spread; by the same
differences the fixed rounds' 0.597 ns at global route would route to about
0.7 ns as well (reasoning, not a run). A balance that closes the spread
after a repeater, with the delay that a placed delay cell really adds, is
open, and the ECO's clock rounds still have that to mend here. The antenna check then found 87 nets and added 194
diodes, and the second route was running when the work stopped. Since its
global route predates both fixes, make redoes this build from the global
route.
