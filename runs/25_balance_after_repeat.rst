Run 25: balance rounds after the repeater, both revisions on one commit
=======================================================================

Run 25 has four parts. 25t tries orders of the clock rounds at global route
in a scratch folder, on run 24b's and run 20's global routes, and became
commit 62a86f4. 25b is the base on that commit, by make from the global route
of run 24b's build folder (the stages before it had the same inputs). 25n is
the narrowed revision on the same commit, by make from an empty folder of its
own, from 25b's stitched database, beside 25b. 25p tries a fix in placement
for the place where 25n's route stalled.

Order of the clock rounds (trial 25t)
-------------------------------------

On run 24b's global route the committed rounds (tree, balance, balance,
repeat, late) left clk_core at 2.651 to 3.248 ns: the balance rounds found
the tree inside their window (its latest register at 3.080 ns), and the
repeat round then buffered ``clk_core_gated1_156``'s 1,079 um net, which made
its nine leaves the latest registers. ``flow/grt_clock.tcl`` ran in a scratch
folder on run 24b's ``7_grt_antennas.odb`` (three threads, about two minutes
each) and on run 20's (the database of trial 24c), clk_core at ss on
global-route estimates:

.. list-table::
   :header-rows: 1

   * - Rounds
     - Run 24b's global route
     - Run 20's global route
   * - tree, balance, balance, repeat, late (commit 7e17cef)
     - 2.651 to 3.248 ns (skew 0.597 ns)
     - 2.771 to 3.238 ns (0.467 ns)
   * - tree, repeat, late, then balance three times, late
     - 2.752 to 3.321 ns (0.569 ns)
     - 2.771 to 3.238 ns
   * - tree, repeat, late, then balance five times, late (commit 62a86f4)
     - 2.752 to 3.228 ns (0.476 ns)
     - 2.771 to 3.238 ns (0.467 ns)

After the repeat round the window's lower edge is 2.748 ns on run 24b's
tree. The first balance round put a delay cell (clkbuf_4) in front of 35
subtrees and overshot, 2.587 to 3.345 ns: a delay cell delays its subtree by
more than the 0.25 ns the round assumes, and its input loads the parent net
less than the cell it replaced, so that the parent's other branches come
earlier. The rounds after it read the arrivals afresh and take out the
delay cells whose branches came late (9, 7 and 6 of them, with 9 put
in again), and the fourth and fifth change nothing. A larger delay cell in
place of one that could not be taken out was tried as well (clkbuf_8, then
clkbuf_16): with five rounds it was never chosen, and it was not kept. A
window of 0.40 ns in place of 0.50 ns, with the five rounds, gave 2.852 to
3.302 ns (skew 0.450 ns): the earlier registers came into the narrower
window, but the overshoot on the late side could no longer be taken out,
since that would put a branch before the window; not kept.

The base on commit 62a86f4 (run 25b)
------------------------------------

``make route`` at eight threads in run 24b's build folder redid the stages
from the global route (their inputs' content had changed) beside run 25n at
seven threads. Stage times: global route 3.3 minutes, clock rounds 2.6,
repair 1.9; the first detailed route 1 h 23 min.

At global route, ss, estimates: clk_core 2.651 to 3.080 ns before the rounds
and 2.752 to 3.228 ns after them (one repeater; 44 delay cells put in and 22 taken out),
clk_cfg 2.749 to 3.059 ns. The repair after the rounds left no setup
endpoint below zero and hold at +0.10 ns, its margin, on the estimates.

The first detailed route ended with no marker. On it, extracted at the slow
corner's maximum RC, ``scripts/measure_targets.tcl`` read clk_core at 2.797
to 3.434 ns, a skew of 0.637 ns (missed by 37 ps), clk_cfg at 2.713 to 3.064
ns, and utilization 43.56%. The route came 0.206 ns after the global-route
estimate at clk_core's late end and 0.045 ns after it at the early end, so
the spread grew by 0.16 ns, where run 24b's grew by 0.13 ns and trial 24c's
by 0.05 ns.

Register by register (a script read every register clock pin's latest
rising arrival at ss from the global route after its repair and from the
routed database after the antenna round, with its SPEF at sign-off's maximum
RC), the route came 0.153 ns after the global-route estimate on average (sd
0.043 ns, +0.018 to +0.262 ns), as run 24g had found on run 20's tree (0.148
ns, sd 0.051 ns). The routed database read clk_core at 2.807 to 3.416 ns, a
skew of 0.609 ns: 35 pins lay after 3.40 ns, all of them output-format
registers (``u_out_fmt.g_entry[7]``) at 3.228 ns on the estimate, and 35
before 2.816 ns, the solver's request register (``u_solver.u_f_request``) at
2.783 ns on the estimate. The branches of the two ends moved by +0.19 and
+0.02 ns. A uniform offset is allowed for by the aim of 3.25 ns; the
difference between branches is not, and the global route's window of 0.50
ns leaves 0.1 ns of it.

The antenna check after the first route found 95 nets (132 pins) and added
199 diodes; the second route went from 9,890 markers after its first pass to
none, and 9 nets (10 pins) were left over the ratio for the ECO. The stage
took 2 h 09 min at eight threads. The ECO's first check (both corners in one
session, at sign-off's RC): 10 setup endpoints missed (worst -0.41 ns, total
-1.78 ns), the worst hold slack was +0.04 ns, and 119 pins were over a slew
or capacitance limit (106 slew, 13 capacitance). Slack on paths through an SRAM is an estimate (typical view
only).

The narrowed revision on commit 62a86f4 (run 25n)
-------------------------------------------------

``make route BUILD=build/narrow REVISION=narrow`` at seven threads, from an
empty folder and 25b's stitched database (run 24b's, whose inputs were the
same), beside 25b. Stage times: floorplan to power grid under a minute,
global placement 34 minutes, detailed placement 0.3, clock tree 2.3, repair
1.1, global route 13.3 (with its antenna repair: 179 diodes), clock rounds
2.9 and the repair after them 2.2 (27 cells sized up, 606 hold buffers).
Global routing left no overflow (met1 57.7%, met2 55.5%, met3 53.2%, met4
30.5% of their tracks). The clock rounds took clk_core from 2.773 to 3.358 ns
to 2.755 to 3.250 ns (skew 0.494 ns; three twins, one repeater, 62 delay
cells put in and 7 taken out, the fifth balance round being the first to
change nothing); clk_cfg stayed at 2.533 to 2.990 ns. After the repair no
setup endpoint was below zero on the estimate, and the worst hold slack was
+0.05 ns against a margin of 0.10 ns.

The detailed route did not converge and was stopped in its ninth pass, 2 h
40 min in. Markers after passes 0 to 6: 136,873, 101,450, 95,555, 47,773,
27,353, 19,670 and 15,921 (run 23n's route, of run 22n's placement: 111,200
after pass 0 and 2,549 after pass 8). In the reports of passes 4 and 8
(17,423 and 13,219 markers), 10,650 and 10,164 lay in x 0 to 400 um, y 800 to
1,000 um: the band under the west end of CORR2 (bank 2, x 114 to 797 um, its
lower edge at y 984.79 um), which the west pins' column (up to y 965.26 um,
held at the base's positions) reaches. There 93 and 94% of the markers were
met1 and met2 shorts and spacing, 84 and 88% of them between y 910 and 985
um, and the band hardly shrank from pass 4 to pass 8. Its cells, in 50 um tiles of
standard-cell area (taps and fill left out), fill 77 to 96% of the row along
y 900 to 950 um between x 50 and 500 um, where run 22n's placement filled 59
to 88% and the base's 49 to 67%; the mean over the channel is 57%. CORR2's
lower edge carries 35 of its signal pins and its west side 12; the 70 on its
upper edge reach the channel through the west strip or the gap to RES1. The
placement that the timing-driven placer made of the canonical netlist packs
that band more tightly than run 22n's did, and the router cannot finish
there.

ECO round 1 (eight threads, from 01:07) buffered four SRAM outputs at their
nets' drivers (three of RES0, one of CORR1) and resized 9 cells for slew and
7 for setup (repair_timing reported +0.005 ns on the estimate): 20 cells and
97 nets for the router. Its first route went from 2,328
markers after its first pass to none after pass 13, in 16.5 minutes. Its
antenna step then found 13 nets (20 pins) and added 48 diodes, and the second
route went from 2,949 markers to 2 after pass 30 and to 1 (a met1 short)
after pass 33, and then kept that one marker through pass 51, the last that
its log shows; its passes grew from seconds to several minutes each. The work
was stopped at 03:14, 1 h 47 min into that second route, and round 1 was not
saved, so the ECO starts again from the routed database. Since the router
repeats at a fixed thread count, the same round would meet the same marker:
a route that is left with a few stubborn markers should give up after a set
number of passes, take the wires of the nets in those markers out, and route
them again, as the ECO already does for DRT-1231; that is not written yet.

A first fix was judged at placement and global route (run 25p). The narrowed
placement stage held the global placer to half density in a band 100 um deep
under each upper macro, by partial placement blockages at 50% that it counts
as fixed area (85,047 um2 more than without them), taken out again before
legalization, since the legalizer rejected 2,444 cells inside them (DPL-0033)
in a scratch trial. In 50 um tiles after placement, the band's row under
CORR2 (y 900 to 950 um, x 100 to 500 um) held 28 to 44% of its area against
68 to 76%, and the row along the macro's lower edge 13 to 25% against 34 to
42%; the rows below were as before, and the placement's worst slack was
-0.58 ns against -1.39 ns. By make on commit a0a21ea (seven threads,
placement 35 minutes, the stages up to legalization equal to the scratch
trial's), global routing then overflowed by 153 (met3 139, met4 9, met2 5)
where the same stages without the band had none, and the stage stopped on
it. The change was reverted (commit 512908c). The cells that the band keeps
out have to go somewhere that the routes to the pins and macros do not need;
the overflow's places were not mapped (the router's congestion report
listed three regions: at x 1,000 and 1,300 um along RES0's upper edge, and
at CORR3's south-east corner).

What is open
------------

- The base's ECO: a route that gives up on a few stubborn markers after a set
  number of passes and routes their nets again, then the ECO from run 25b's
  routed database, its final database and the sign-off run.
- Clock skew at the route: 0.609 ns before the ECO; the branch drift between
  the global-route estimate and the route (+0.02 to +0.19 ns between the two
  ends) is not modelled at global route.
- The narrowed revision's band under the upper macro row: the route stalls
  there on the canonical netlist, and the first fix overflowed global
  routing.
