Run 26: the ECO's stubborn corner, and the narrowed placement's density
=======================================================================

Run 26 has four parts. 26b and 26c rerun the base's ECO stage by make from
run 25b's routed database (``build/flow/8_route.odb``, whose inputs had not
changed) with a route that gives up on stubborn markers: 26b on commit
f0b0749, 26c on commit 053379f. 26s are five scratch sessions on ECO round
1's databases, two routes of its antenna step and three retries, and a dry
run of the retry's script. 26n is the narrowed revision by make on commit
d2c6e69 (the
placement change of main's fcb9490 on top of f0b0749), from the base's
stitched database, with its placement redone. All of them ran beside each
other on this machine: the base at eight threads, the narrowed revision at
seven, the scratch sessions at four or eight.

The base's ECO with a way out of stubborn markers (runs 26b and 26c)
--------------------------------------------------------------------

Run 25b's ECO round 1 had spent 1 h 47 min of the router's stubborn-tile
passes on one met1 short after its antenna step. ``flow/eco_route.tcl`` now
stops each detailed route after a set number of passes and retries the few
markers left, twice at most, with the wires of every net that they name
destroyed.

Run 26b (commit f0b0749, 22 passes, then plain retries): the first check of
the routed database read 10 setup endpoints missed and 119 pins over a slew
or capacitance limit, as in run 25b. Round 1 changed the same 20 cells (97
nets). Its first route went from 2,328 markers after pass 0 to none after
pass 13. The antenna check found 13 nets (20 pins) and added 48 diodes, and
the second route came to one met1 short by pass 19 and kept it to pass 21.
The first retry destroyed the wires of the short's two nets (``_006571_``,
``net10186``) and routed them again: 171 markers after its pass 0, two after
its last, at the same place. The second retry (three nets) left two. Round 1
then took 1 h 37 min and left, at sign-off's RC in one session for both
corners, one setup endpoint at -0.02 ns (against -0.41 ns), the worst hold
slack at +0.04 ns, two pins over a slew limit, two nets over the antenna
ratio, and the two router markers. The stage was stopped in round 2's repair,
since every later round's route would start from those markers and spend
its passes and retries on them again.

Both markers lie at RES1's lower east corner: met1 and met2 shorts in the box
x 1,381.08 to 1,381.22 um, y 1,088.10 to 1,088.41 um, where the macro's
outline ends at x 1,381.41 um and y 1,088.15 um. The SRAMs' abstracts leave
a ring 0.62 um wide inside their outline free of any met1 and met2
obstruction (their ``OBS`` starts at 0.62 um), and the router runs wires in
it: ``net10186`` ran along the macro's lower edge at y 1,088.10 to 1,088.24
um and up its east edge inside that ring. In the routed database before the
ECO, 113 met1 and met2 shapes of 30 nets lie inside an SRAM's outline. The
nets at the corner are long repair-buffered nets from the channel into the
gap between RES1 and CORR3, and ECO round 1's antenna step put one of its
48 diodes (``ANTENNA_5977``, on ``net8416``) at x 1,390.58 um, y 1,085.28
um, 10 um from the corner.

Run 26c (commit 053379f) stopped the routes at pass 16 and put a routing
obstruction over each marker's spot for the retries, 0.5 um round the
marker on its layer, where no signal pin lies. Its round 1 repeated run
26b's up to pass 16 of the antenna route (two markers, met1 and met2, at the
same corner). The first retry destroyed four nets' wires and put
obstructions on met1 and met2 over x 1,380.58 to 1,381.72 um, y 1,087.60 to
1,088.91 um: 202 markers after its pass 0, 4 after pass 5, and 3 after pass
16, the shorts again inside the obstructed box, between the same nets and
naming no obstruction. The second retry was stopped at its pass 3 (12
markers), 1 h 16 min into the stage. An obstruction made between two calls
of the router in one session does not keep it from the spot, and neither
does routing the nets again: both retries are in ``flow/eco_route.tcl`` at commit 053379f, and the
corner is open (review row L22).

Scratch routes of the antenna step (runs 26s)
---------------------------------------------

Two sessions at four threads read run 26c's ``8_eco_1_before_antennas.odb``
(round 1's clean first route), ran the ECO's antenna step (the same 13 nets,
48 diodes) and routed with the report written every fourth pass:

- With met1 and met2 obstructed over every SRAM's whole outline: 788 markers
  after pass 0, 286 after pass 7; in pass 4's report 242 of the 329 named an
  obstruction, spacing between it and the routed wires that run along the
  SRAMs' edges (for example at CORR0's upper edge, y 462.93 um). Stopped
  after pass 7.
- Without them: 476 markers after pass 0, 56 after pass 4, 3 after pass 5
  and none after pass 7 (30 minutes). Of pass 4's 56, 21 lay within 20 um
  of RES1's lower east corner, 15 of them on ``net8416``, the net whose
  diode went beside it. At four threads the same step thus routed clean
  where run 26c's eight threads kept two shorts: the router's way through
  that corner depends on its path, not on a place that cannot be routed.

Three more sessions tried the retry in a session of its own, on run 26b's
round-1 database (two shorts at the corner), the first two at four threads:

- With the wires of ``_006571_``, ``net10186`` and ``net8423`` destroyed and
  met1 and met2 obstructed over x 1,380.58 to 1,381.72 um, y 1,087.60 to
  1,088.91 um: 257 markers after pass 0, 51 after pass 4 (9 of them naming
  the obstruction: the router sees it in a new session), 19 after pass 7, 2
  after pass 11 and one after pass 16: a spacing between ``net8436`` and the obstruction
  itself, which goes with the obstruction. This became
  ``flow/eco_retry.tcl`` (commit 876b26f), which ``flow/eco.tcl`` runs after
  a round's route, twice at most, on 1 to 40 markers, and which takes the
  markers against its own obstructions out of the report when it takes the
  obstructions out.
- ``flow/eco_retry.tcl`` of commit 876b26f itself, given the two met1
  markers of run 26b's first retry: it destroyed three nets' wires and
  obstructed met1 over the markers; 249 markers after pass 0, 8 after pass
  9, 3 after pass 16 (55 minutes): a spacing to the obstruction and two met2
  shorts at the same corner, between ``net8436`` and ``_018724_`` and
  ``net5864``. With met1 alone obstructed the conflict moved up a layer, so
  the retry now obstructs the marker's layer and the one above (commit
  6319d8b). That session stopped with a Tcl error after its route, because
  the script's file was changed while it ran (OpenROAD reads a script as it
  goes); the last part of the script at 6319d8b (obstructions out, the
  report's filter, the antenna check, the database written) was run once with
  the router left out on a copy of the database, and did its work.
- The same script at commit 6319d8b, which obstructed met1 and met2 over
  the two met1 shorts, at eight threads on the same database: 257 markers
  after pass 0, 44 after passes 5 to 10, 12 after pass 15, and after pass 16
  four, one of them against its obstruction and taken out with it; three
  were left within 5 um east of the spot (two met1 shorts, one met3
  spacing), after 36 minutes. The conflict moved rather than went; the
  stage's second retry would start from those three.

The ECO with ``flow/eco_retry.tcl`` has not been run.

The narrowed revision with a capped density (run 26n)
-----------------------------------------------------

In run 25p (the band trial of run 25, whose placement log is the one kept;
run 25n's was written over by it) the narrowed placement's routability mode
raised the placer's target density from 0.575 to 0.659 over ten routability
iterations, since its congestion estimate never came below 1.23 (GPL-0047),
and the timing-driven repair after it raised it again to 0.699 (GPL-0079,
GPL-0110). Run 25n's placement, by the same mode without the band, had
filled the channel's west half to 60 to 99% and its middle under RES1 to 20
to 45% (40 um tiles after the repairs, read from its global route database,
standard cells only, taps and fill left out); its target's rise was not
read, and is taken to be like run 25p's. The comment in
``flow/narrow/gpl.tcl`` and the message of commit fcb9490 give those
figures, and the 57.2%, as run 25n's or as the placer's figure here; they
are run 25p's. Any change to that file redoes the narrowed placement and route, so
the comment is corrected with the stage's next change. Run 25's record had found the band under CORR2
filled to 59 to 88% by run 22n's placement and to 49 to 67% by the base's
(50 um tiles). Commit d2c6e69 caps the routability mode's target at 0.62,
about the base's ratio of target to utilization (0.50 to 45.5%) applied to
the 57.2% that the placer counted in run 25p (GPL-0019; 55.3% in run 26n,
whose placer did not count the band's blockages as fixed area), and keeps the global placer to half
density in a corner 100 um deep under each of the two outer upper macros,
from the core's edge to 300 um under the macro (partial blockages, taken out
before legalization), where the west and east pins end 20 um below the
macros.

``make route BUILD=build/narrow REVISION=narrow`` at seven threads redid the
stages from global placement: placement 36 minutes (routability iterations
stopped at 0.620, the timing-driven repair then set 0.630), legalization
0.3, clock tree 2.4, repair 1.2 (842 repair buffers, 951 hold buffers),
global route 5.6, clock rounds 2.8 and the repair after them 2.1 (99 hold
buffers). Global routing left no overflow (met1 59.6%, met2 55.7%, met3
52.3%, met4 28.5% of their tracks, 6,161,665 um) and its antenna repair
added 2 diodes, where run 25n's added 179. After the clock rounds clk_core
read 2.744 to 3.239 ns (skew 0.495 ns) and clk_cfg 2.770 to 3.232 ns on the
global-route estimates at ss; the repair left no setup endpoint below zero
and the worst hold slack at +0.10 ns, its margin. In 40 um tiles the corner
under CORR2's west end now holds 23 to 64% and the channel's west half 50 to
90%, with one tile pair at 94 to 99% (x 160 to 240 um, y 745 to 785 um).

The detailed route, markers after each pass, against run 25n's and run
23n's (run 22n's placement of run 20's netlist):

.. list-table::
   :header-rows: 1

   * - Pass
     - Run 26n
     - Run 25n
     - Run 23n
   * - 0
     - 113,866
     - 136,873
     - 111,200
   * - 2
     - 75,246
     - 95,555
     - 73,325
   * - 4
     - 15,059
     - 27,353
     -
   * - 8
     - 3,140
     - 13,219 (stalled)
     -
   * - 16
     - 90
     -
     -
   * - last
     - none after pass 35
     - stopped in pass 9
     - none after pass 39

After pass 8 the markers went 2,457, 1,082, 741, 492, 366, 300 and 175 (pass
15), 90 (16), 33 (20), 27 (21 to 25), 20 (27 and 28), 5 (29 and 30), one
(31 to 34) and none after pass 35. The first route took 3 h 24 min at seven
threads (05:00 to 08:24), pin access 3.5 minutes and passes 0 to 2 about 16
minutes each, passes 10 to 13 5 to 12 minutes each; run 23n's took 4 h 53
min. It left 4,727,218 um of wire and was written as the checkpoint
``8_route_before_antennas.odb``. The antenna check then found 170 nets (235
pins) over the ratio and the repair added 412 diodes (run 23n: 167 nets, 449
diodes). The antenna round's second route went from 27,112 markers after
pass 0 to 12,969, 6,460 (pass 3), 2,156 (pass 6), 1,338 (pass 9) and 728
after pass 10, and was stopped 79 minutes into that round, unfinished;
the checkpoint of the clean first route stays in the narrowed build folder,
from which ``DRT_FROM_CHECKPOINT=1`` restarts the stage at its antenna round.

In pass 12's report (492 markers) the places left were the SRAMs' corners
at the channel: under RES1's west and east ends (x 900 to 1,000 um: 93, x
1,200 to 1,400 um: 111, y 950 to 1,000 um), at RES0's upper east corner and
CORR1's upper west corner (x 1,300 to 1,500 um, y 400 to 500 um: 122) and
under CORR3 (x 1,800 to 2,200 um: 100); 83% were met1. RES0 and RES1 are
19.04 um shorter than the CORR banks, so the channel's edges step back by
that much at their corners.

In pass 4's report (14,879 markers) the densest places had moved from
CORR2's west end to the band under RES1 and CORR2's east half (x 800 to
1,400 um, y 900 to 1,000 um: 4,033), with 739 under CORR3's west half; 84%
were met1.

What is open
------------

- The base's ECO: the shorts at RES1's lower east corner after round 1's
  antenna step, which retries in the router's own session did not clear.
  A retry in a session of its own cleared them at four threads in a scratch
  trial and left three markers beside them at eight; it is the stage's now
  (commits 876b26f and 6319d8b) but has not run in it. The ECO's later rounds, the
  final database and the sign-off run on the flow at the head of main are
  still to come. The SRAMs' corners at the channel, where the RES banks
  step back by 19.04 um from the CORR banks, are where both revisions' routes
  spend their tails.
- The narrowed revision: its antenna round from the saved first route, then
  its ECO, final database, views and sign-off.
- Clock skew at the route (run 25b: 0.609 ns before the ECO).
