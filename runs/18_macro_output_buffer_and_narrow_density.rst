Run 18: the ECO with macro output buffers, and the narrowed revision's placement density
=========================================================================================

Base, run 18
------------

Run 17e left one setup endpoint at -0.013 ns, 25 slew pins and three
capacitance pins at ss, and ``u_res_buf.u_bank_q`` ``dout1[4]`` at 36.58 fF
against the SRAM view's 27.56 fF at every corner. The last is a macro output:
``repair_design`` cannot size it and did not buffer it in either ECO round of
run 17e. The ECO's repair step now gives each macro output that the source's
report lists over its capacitance limit a ``buf_4`` 2 um outside the nearest
macro edge, which then drives the whole net (``flow/eco_repair.tcl``, commit
520be0c). The buffer went in at (1056.6, 1079.8) um, below the macro's south
edge at 1088.15 um, 57 um from the net's load.

Run 18 is make's ECO stage on that commit's scripts, from run 17's routed
database (``make -o build/flow/8_route.odb``, ten threads), both rounds:

.. list-table::
   :header-rows: 1

   * - Round
     - Repair
     - Route and antenna step
     - Misses after the round (flow check at sign-off RC)
   * - 1 (limits as margins)
     - 26 cells added or resized, 150 nets routed again; 14 slew and 2
       capacitance violations seen by ``repair_design``
     - 120 min in all (first route 5,935 markers after pass 0, then to 0;
       antenna step 3,648 after its pass 0, then to 0)
     - 2 setup endpoints (worst -0.082 ns, ``g_lane[0].u_lane.part_q_low[19]``),
       48 slew and 2 capacitance pins, all on nets with many diodes; the
       SRAM pin no longer misses
   * - 2 (0.40 ns, 20%, sizing only)
     - 205 cells added or resized, 1,257 nets routed again; 148 slew and 40
       capacitance violations seen
     - first route stopped after 180 min: 22,082 markers after pass 0,
       1,109 after pass 9, 4 after pass 20, kept through the stubborn-tile
       passes for about an hour, 1 when stopped in pass 48; no antenna step
     - not timed

Round 1 took 26 cells where run 17e's took 25, but its route took about six
times as long (120 against about 33 minutes), beside a five-thread run for
most of that time: its tail passes ran near one thread's time each (cpu 2:40
against 2:39 elapsed in one of them), as the main route's did.
The DRT-1231 retry was not needed in either round, so it is still untested.

Round 2 was stopped so that this pass could end between runs: no database
after it exists, and run 18 has no final database and no sign-off run. Its
route had 1,257 nets to redo against round 1's 150; passes 8 and 9 took 7
and 9 minutes on about 1,200 markers, and the last four (three met1 shorts
and one met1 spacing) held it for about an hour, down to one when it was
stopped.
Round 1's result is worse than run 17e's on setup (-0.082 ns against -0.013
ns after the same round); the routes around its 26 cells differ from run
17e's, and the cause of the difference was not traced. Whether round 2 closes setup and the slew and
capacitance pins is still to be seen.

Narrowed revision: where run 17n's router spent its markers
-----------------------------------------------------------

The first two passes of the detailed router were run again on run 17n's
global route (``detailed_route -droute_end_iter 1``, five threads, 77 min,
with the same counts: 149,412 and 127,718), to write out its markers. Of the
20,367 in its report, 88% lie in the channel and 80% are met1 shorts and
spacing (8,895 shorts, 7,316 spacing). Along the channel they peak at x 900 to
1,300 um, between the residual buffer's two banks, with 2,126 and 2,189 per
100 um against 400 to 860 elsewhere. Counted by their distance from the
nearest met4 strap (taken at the core's x plus multiples of 13.57 um), the
first two um hold 1,983 and 1,758 markers per um, the rest 1,084 to 1,763:
the grid's via stacks add to them but are not their main cause.

Standard-cell area over the region's area (repair, tree and diodes included,
from the global-route databases; 100 um columns of the channel):

.. list-table::
   :header-rows: 1

   * - Channel columns
     - Base (run 17)
     - Narrowed (run 17n)
   * - x 0 to 1,000 um
     - 44 to 60%
     - 45 to 69%
   * - x 1,000 to 2,264 um
     - 39 to 50%
     - 34 to 57%

Narrowed revision, run 18n: placement density 0.55
--------------------------------------------------

From that reading, the narrowed revision placed at a target density of 0.55
in place of 0.60, so that the gaps and columns take logic from the channel,
and global routing took the base's channel region again (commit 4aa29a2). The
share of each region at global placement (same measure, placement databases):

.. list-table::
   :header-rows: 1

   * - Region
     - Base (run 15)
     - Narrowed at 0.60 (run 15n2)
     - Narrowed at 0.55 (run 18n)
   * - channel
     - 45.6%
     - 51.6%
     - 49.0%
   * - west column, upper
     - 17.8%
     - 26.4%
     - 46.4%
   * - gap RES1 to CORR3, upper
     - 21.4%
     - 27.4%
     - 37.4%
   * - east column, upper
     - 4.5%
     - 19.7%
     - 40.3%
   * - west column, lower
     - 27.4%
     - 21.6%
     - 42.1%
   * - east column, lower
     - 15.1%
     - 19.8%
     - 39.1%

The channel came down to 49.0%, but the columns filled to 39 to 46%, and the
global route overflowed (five threads; placement 42 min, tree and repair 5,
global route 5)::

    met1            345681        205959           59.58%             1 /  1 / 11
    met2            354747        204935           57.77%             0 /  2 / 67
    met3            350824        185089           52.76%             2 /  1 / 81
    met4            234317         77926           33.26%             1 /  5 / 164
    Total          1285569        673909           52.42%             4 /  9 / 323

The congested cells lie at the residual banks' channel-facing edges (x 1,000
to 1,400 um, y 400 to 500 and 1,000 to 1,100 um) and at the mouths of the gap
between RES1 and CORR3 and of the east column (y 900 to 1,000 um). Global
routing alone on the same repaired database, without timing repair:

.. list-table::
   :header-rows: 1

   * - Channel region (met1, met2)
     - Overflow
     - WNS before repair
   * - 0.25, 0.22 (the stage)
     - 323
     - not reached (the stage stops on overflow)
   * - 0.15, 0.12
     - 298
     - -9.36 ns (TNS -1,319 ns)
   * - none
     - 232
     - -9.14 ns (TNS -1,129 ns)

So 0.55 moves the fault from the channel to the columns' mouths, and costs
timing (-9.14 ns without the region, against -3.85 ns at 0.60). The tree
stage read clk_core 2.597 to 2.987 ns at placement, and repair met setup and
hold on the placement estimate (893 hold buffers).

Narrowed revision, run 18n2: placement density 0.575
----------------------------------------------------

Between the two measured densities, 0.575 (commit 73edd98) keeps the
channel near the base's share and leaves the columns' mouths more room. At
five threads, from the same power-grid database:

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Result
   * - global placement
     - 40 min
     - channel 50.4%; west and east columns 28 to 36%; the gap between RES1
       and CORR3 31.8%
   * - detailed placement, tree, repair
     - 4 min
     - clk_core 2.917 to 3.294 ns and clk_cfg 2.695 to 3.144 ns on placement
       parasitics (against 2.597 to 2.987 ns in run 18n); 1,043 hold buffers
   * - global route, repair, antennas
     - 7 min
     - no overflow; -9.25 ns (TNS -969 ns) before repair, 0.045 ns on the
       repair's own estimate after it (442 endpoints repaired; RSZ-0062
       against the 0.30 ns margin); 6,756 diodes and 403 jumpers in five
       antenna iterations
   * - second repair (own session)
     - 3 min
     - the antenna step left a setup miss; 0.00 ns after, hold +0.10 ns, no
       antenna violation
   * - detailed route
     - stopped after 72 min
     - still in pass 0 (pin access and track assignment included); no count
       written

The global route before repair reads worse than run 16n's (-9.25 against
-7.57 ns, both with the region): the logic in the columns lengthens the nets
that cross into the channel. The tree's insertion at placement rose by about
0.3 ns with the wider spread, which leaves little of the 3.5 ns cap once the
tree is routed (the base rose by 0.09 to 0.18 ns from placement to route in
run 17).

Not run
-------

- ``make signoff`` from an empty build folder: not run.
- The narrowed revision: no routed database, no views, no sign-off.
- The router's markers every fourth pass (``-drc_report_iter_step 4``, commit
  7d575d5) have not yet been written by a run: no detailed route started on
  that commit.
- CI was not timed on a clean clone in this pass beyond the stop's own figure.
