Run 30: fewer antenna diodes, a diode edit that failed sign-off, and the narrowed global route
==============================================================================================

Run 29 signed off the base of the current RTL, but its 6,466 antenna diodes
(16,181 um2) took the utilization to 44.47%, over the band of 42 to 44%, and
``legalize_changed`` had freed the taps. This run changes the antenna repair
at global route and ``legalize_changed``, lays the base out again from run
29's repaired placement, tries an edit that takes out the diodes that the
routed nets do not need, and moves the narrowed revision's global route on.

The changes
-----------

* Commit 3cd1a63: the antenna repair at global route (``flow/grt.tcl``, and
  the repair after the clock rounds in ``flow/grt_repair.tcl``) runs without a
  ratio margin (was 30%). ``legalize_changed`` (``flow/edit_procs.tcl``) sets
  back to placed only the cells that it locked itself, so that the taps and
  the macros stay locked.
* Commit f851793: the narrowed revision's first global route runs with
  ``-resistance_aware`` (``flow/narrow/grt.tcl``).
* Commits b3bd52b, 136173a and 130dc23 took out the diodes that the routed
  nets do not need in a new ECO round 13, which did not serve; commit 1393194
  moved the edit into the final stage (``flow/final_diodes.tcl``) and took the
  ECO back to its twelve rounds; commit 00dda72 took it out of the final stage
  again after the sign-off below. The script stays in the tree, not in the
  flow, and runs at commit 1393194.

Global route (base)
-------------------

``make build/flow/7_grt.odb THREADS=8`` in a worktree of 3cd1a63, from a copy
of run 29's build folder up to ``6_repair.odb``, whose stamps are unchanged
(09:29 to 09:39). The first route is run 29's (6,026,177 um, no overflow),
with -1.86 ns of setup before the repair. The antenna repair found 955 nets
over the ratio, put 187 jumpers on 167 nets and then 1,951, 305, 55 and 3
diodes in its iterations (2,314 in all, against 6,196 in run 29), and left no
net over the ratio. After the clock rounds the estimate read -0.08 ns, and the
second repair left 0.00 ns of setup and +0.10 ns of hold. The cell area at
global route is 833,695 um2, 43.92% of the free area (run 29: 843,528 um2).
The taps stay locked through the clock rounds (24,506 locked taps in
``7_grt_clock.odb`` and ``8_route.odb``; in run 29 all 24,506 were placed
after the rounds).

A power recovery was tried on this global route in a scratch session
(``repair_timing -recover_power 100``): it resized 3,847 cells and saved
7,322 um2 with no setup miss, but left 10,326 lines of slew and capacitance
violators, and ``repair_design`` after it added back more than it had saved
(2,354,147 um2 of design area against 2,353,274 before). It is not used.

Detailed route (base)
---------------------

``make build/flow/8_route.odb THREADS=11``, 09:39 to 11:40. The first route
went from 92,789 markers after pass 0 to 61,296, 58,507, 19,547, 8,032, 3,899,
2,326, 1,445, 1,163 and 898 after passes 1 to 9, and was clean after pass 22
(11:14, 1 h 35 min; run 29: 93,243 after pass 0, one marker after pass 24).
Its antenna check found 180 nets (226 pins) over the ratio, against which the
antenna round put 1,336 diodes with its 20% margin; the round's route went
from 10,596 markers to none, and 23 nets were left over the ratio for the ECO
(3,650 diodes in all, about 44.09%).

On the database before the antenna round, ``check_antennas`` with each net's
diodes disconnected in turn found 553 of the 819 nets with diodes within the
rule (1,568 of the 2,314 diodes): even without a margin, the estimate at
global route asks for about three times the diodes that the routed wires
need.

Diodes out without a new route
------------------------------

Two scratch sessions on the routed databases tried taking diodes out while
keeping the nets' wires:

* Removing the diode cells alone (on ``8_route_before_antennas.odb``, 1,568
  diodes of 553 nets) left the vias that had landed on their li1 pins: an
  incremental detailed route found 2,126 li1 minimum-area markers after pass 0
  and 2,132 after pass 2, which it does not mend. Stopped.
* The router reaches a diode through a via onto its li1 pin, and in places
  crosses from one via to another over that pin (net ``_002402_``: the route
  to ``ANTENNA_2`` runs over ``ANTENNA_1``'s pin). So each diode's pin
  rectangle went into the net's wire on li1 before ``check_antennas`` judged
  the net without its diodes (run 30d, on ``8_route.odb``): 1,478 of 3,650
  diodes came out of 691 nets, an incremental detailed route found no marker
  after pass 0 (8.4 minutes at four threads), and ``check_antennas`` listed
  the same 23 nets as before, the ones that the detailed route stage had
  left.

The second way is kept. Each freed site also gets a locked ``fill_2`` (no li1
inside its rails), so that no later legalization or added tap puts a cell's
li1 onto the added rectangle.

ECO (base)
----------

``make build/flow/8_eco.odb THREADS=11`` on the ECO of commit 3cd1a63 (the
same twelve rounds as run 29), 11:42 to 13:35. Round 1 started from 20 setup
endpoints and 100 slew or capacitance pins (sized 6 cells) and left 8 and 17;
round 2 (15 cells sized, one long-net buffer) left none. The antenna steps of
the rounds' routes took the 23 nets over the ratio down: 25 nets and 203
diodes in round 1 (3 left), 4 and 16 in round 2 (1 left), 6 and 19 in round 5
(1 left), 2 and 7 in round 6 (none left), 245 diodes in all. Unlike run 29,
the balance rounds edited the tree: round 5 added 20 delay cells and round 6
took out 36 and added 19, which left 13 and then 18 hold endpoints; round 8
mended them with 42 hold buffers. Rounds 4, 7 and 10 found nothing to edit.
Every round's route ended without a marker. ``8_eco.odb`` is round 8's.

The diode edit then ran as ECO round 13 (``ECO_FIRST_ROUND=13`` on the same
folder). On commit b3bd52b it took out 1,623 of 3,895 diodes from 728 nets,
but ``legalize_changed`` counted the 1,623 new fill cells and the 2,272
renamed diodes as new cells and cleared 6,985 nets for a new route; it was
stopped. With that mended (commit 136173a) the round cleared no net, yet its
route found 23,021 markers after pass 0 (shorts on met1 to met4: 5,513, 3,671,
7,015 and 1,307) and 6,041 after pass 1; with the fill cells' supply pins
connected as well (commit 130dc23), 23,009 and 6,028. The scratch run 30d,
which made the same edit with no global route open, had found none. The
likely cause, not proven: the round opens an incremental global route before
its edits, the nets that lose pins are marked for a new global route, and the
detailed route then routes them anew. Both tries were stopped, and the edit
moved to the final stage, where no route follows (commit 1393194).

Final database and sign-off (run 30)
------------------------------------

``make route THREADS=12`` on commit 1393194 from the ECO's ``8_eco.odb``
(14:14 to 14:18; the ECO's stamp rewritten for the files of 3cd1a63, with which
the ECO had run, and its database touched). The final stage took 1,623 of
3,895 diodes out of 728 nets (2,272 kept on 528 nets) and added no tap. Then,
side by side:

* ``make checks``: utilization 43.94% (834,109 um2 of cells in 1,898,337 um2
  free), within its band; clk_core 2.588 to 3.304 ns, **skew 0.717 ns, over
  the 0.6 ns limit** (``make measure`` fails on it alone); clk_cfg 2.667 to
  2.957 ns (skew 0.290 ns). The earliest clk_core registers are
  ``u_order.g_set[1]``'s (547 registers before 2.80 ns); the latest are
  ``u_out_fmt.g_entry[13]``'s at 3.30 ns. Without the edit the same ECO
  database reads 2.885 to 3.484 ns (run 30f, below), so the edit moved these
  arrivals, most likely through the missing parasitics of the clock nets that
  lost diodes. Scan: 8 chains of 1,370 and 1,371
  flops, shift through all 8 in simulation; ``make crossings`` passes (48
  flops); ``make xprop`` passes.
* ``make views compare-views``: 156 figures (52 at each of three corners)
  within 0.4 ps of the flat timing.
* ``signoff run signoff/gsic.toml -j 10 --record``: SIGNOFF FAIL, 27 checks
  passed and two failed (signoff 1.6d, 14:18 to 14:44), setup slack +0.043 ns
  at ss and hold -0.037 ns at ff. Its parasitics
  check failed at all three corners: 398 of 96,057 loaded nets with no or
  partial parasitics, among them ``_002402_``, whose route crosses a removed
  diode's pin (above). The likely cause, not proven, is that the extraction
  does not join the vias through the added li1 rectangles. Its slack check
  failed on hold: 34 of 22,440 endpoints at ff, worst -0.037 ns, and 9 at tt,
  worst -0.008 ns, the worst from ``u_order.g_set[1].g_user[9].value[3]`` to
  ``g_user[8].value[3]``'s scan input, in the early group above. DRC and LVS
  passed with the added li1 rectangles, and so did the clocks, placement,
  antenna, routing, electrical and crossings checks. The figures that it
  recorded were not kept in ``runs/signoff.csv``, which holds run 29's.

The diode edit was therefore taken out of the final stage again (commit
00dda72).

Final database without the edit (run 30f)
-----------------------------------------

``make route THREADS=5`` on commit 00dda72 in a second worktree, with run
30's global route, detailed route and ECO databases copied in and their stamps
unchanged (14:24 to 14:28): the final stage of the current flow, without the
diode edit, on the same ``8_eco.odb``. It added no tap.

* ``make measure``: utilization **44.15%** (838,170 um2 of cells in 1,898,337
  um2 free), over its band; clk_core 2.885 to 3.484 ns (skew 0.599 ns), clk_cfg
  2.667 to 3.002 ns (skew 0.335 ns), both within their limits of 3.5 ns and 0.6
  ns.
* ``signoff run signoff/gsic.toml -j 5`` (14:28 to 14:57): **SIGNOFF PASS**, 30
  checks passed (signoff 1.6d), setup slack +0.044 ns and hold slack +0.020
  ns, the worst over the corners; parasitics, slack, DRC, LVS, antennas,
  placement, crossings, IR drop (an estimate, SRAMs on their typical view)
  and the rest pass, bench 16 of 16 with 241.9 cycles a symbol and a
  turnaround of 67 cycles.

The floorplan check, the scan, crossing and four-state checks and the views
were not run on this database.

The narrowed revision's global route (runs 30n and 30n2)
--------------------------------------------------------

``make build/narrow/7_grt.odb BUILD=build/narrow REVISION=narrow THREADS=4``
from run 29n's repaired placement (the base's stitched database is unchanged).

Run 30n (commit 3cd1a63): the first route is run 29n's (6,222,392 um, 51.24%
of the resources, no overflow, -10.93 ns before the repair); without the
antenna margin the repair put 2,456 diodes (run 29n: 5,504), and the stage
ended at -1.41 ns of setup and +0.09 ns of hold with 836,189 um2 of cells,
48.97% of the free area (band 47 to 49%).

The worst paths run from the correlation input's skid buffer
(``u_corr_buf.u_skid.head_data``, by the east edge at about x 2,200 um, near
the ``cr_`` pins) to logic of the slot pairing placed by the west edge (x 80
to 320 um, y 550 to 720 um) and back to the skid buffer's entry select
(``entry1``), across the core twice: on run 29n's global route ``head_data[68]``
to ``entry1[1]`` has 12.78 ns of data path, with buffers of 0.3 to 0.6 ns each
on the long nets, against 11.34 ns in the base (+0.603 ns of slack there).

Scratch global routes of run 29n's repaired placement (two threads each):

.. list-table::
   :header-rows: 1

   * - Route
     - Wire
     - Setup before repair
     - After ``repair_design``
   * - default
     - 6,222,392 um
     - -10.93 ns
     - -2.59 ns
   * - ``-resistance_aware``
     - 6,143,780 um
     - -2.07 ns
     - -1.19 ns

Run 30n2 (commit f851793, the stage in a worktree): setup -0.35 ns and hold
+0.10 ns after the stage's repairs, 2,370 diodes, 833,984 um2 of cells
(48.84%), no overflow (50.53% of the resources). Between the first repair and
the clock rounds the estimate read -6.33 ns: the incremental route of that
repair gave a two-pin net of about 100 um (``_007905_``, a ``nand2_1`` beside
RES1's lower east corner) 0.474 pF; the repair after the clock rounds mended
it. Its first detailed route at four threads came to 114,542 and 80,103
markers after passes 0 and 1 (run 29n: 116,477 and 82,896) and was stopped to
free the cores for the base.

Continuous integration (run 30ci)
---------------------------------

``.ci/run`` on a clean clone of commit b3bd52b with an empty HOME, pinned to
three cores beside the ECO: pass in 15.9 minutes (951 s; bench 16 of 16 with
241.9 cycles a symbol and a turnaround of 67 cycles, coverage, mutants, the
flow through scan stitching and its floorplan check, crossings, the early
sign-off check, the narrowed floorplan and the pin comparison). The later
commits change only stages after placement, which CI does not run, and
documents.

Not run
-------

No ``make signoff`` from an empty folder: the base's stages ran by ``make`` in
one worktree from run 29's repaired placement, the ECO's last rounds were
started by hand, and the final stage ran twice on the same ECO database, in two
folders. The narrowed revision has no detailed route, final database, views or
sign-off on the current RTL, and the pin comparison was not run on finals.
That the missing parasitics moved the clock arrivals and caused the hold
misses is inferred from run 30f, not traced net by net.
