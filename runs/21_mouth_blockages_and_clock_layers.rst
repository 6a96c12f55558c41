Run 21: trials at global route on run 20's databases
=====================================================

Two trials, each judged at global route, on run 20's databases (commit
92f628d with the change named, in a work tree of its own; none of it is
committed).

Soft blockages at the gaps' mouths (runs 21b and 21n)
-----------------------------------------------------

Run 20's router spent its tail at the four places where the gaps between the
SRAMs open into the channel (62% of the markers after pass 8 within 30 um of
the gaps). The trial put a soft placement blockage over each mouth, 25 um
beyond the gap on either side and 100 um into the channel (about 155 by 120
um, four in all), so that global placement would leave room there. Both
revisions were placed again from run 20's power-grid databases at three
threads each, side by side:

.. list-table::
   :header-rows: 1

   * - Figure at global route
     - Base, run 20
     - Base, run 21b
     - Narrowed, run 20
     - Narrowed, run 21n
   * - overflow
     - 0
     - 0
     - 540
     - 1,460
   * - wire length
     - 5.81 m
     - 6.10 m
     - 6.02 m
     - 6.43 m
   * - met1 usage
     - 50.3%
     - 54.0%
     - 56.5%
     - 61.3%
   * - setup before repair
     - -1.09 ns
     - -6.94 ns
     - not reached
     - not reached

The cells that the blockages pushed out lengthened the wires by 5 to 7%, and
the narrowed revision overflowed almost three times as much. The base would
need its second repair (-2.02 ns after the antenna step, 0.00 after it). The
idea is rejected: the mouths are not short of cell area but of tracks.

Clock nets on met2 (run 21c)
----------------------------

Of the 1,398 net entries in run 20's narrowed congestion report, 170 are
clock nets, which the flow routes on met3 and met4 only, and 395 of the 540
overflows are on met3 and met4. Global routing alone was run twice on the
narrowed revision's repaired database (run 20's placement, made again at
three threads and equal to the byte), with the stage's settings
(``flow/grt_layers.tcl``, 30 congestion iterations):

.. list-table::
   :header-rows: 1

   * - Clock layers
     - met1
     - met2
     - met3
     - met4
     - Total
   * - met3 to met4 (the flow)
     - 49
     - 96
     - 197
     - 198
     - 540
   * - met2 to met4
     - 26
     - 90
     - 86
     - 51
     - 253

With clocks allowed on met2 the overflow halves. The 145 congested cells
left lie mostly over the north-east corner of RES0 and the mouth of the gap
between RES0 and CORR1 (x 1,300 to 1,500 um, y 400 to 450 um, 98 of them),
where global routing puts wires into cells with no capacity inside the
macro's outline; 49 of them carry a clock net. No timing or detailed route
was run on either. Clock layers of met2 to met4 are a candidate for the
narrowed revision's next run, not enough alone.
