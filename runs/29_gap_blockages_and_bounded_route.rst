Run 29: the gaps' mouths at placement, and a bounded detailed route
===================================================================

Run 28's first detailed route left the current RTL's base with no database: its
tail moved from RES1's read face to RES1's lower east corner, where the face
band ended and the gap to CORR3 opens. This run names the cells there, changes
the placement at the gaps, judges it at global route against run 28, and routes
it with a detailed route stage that ends after a fixed number of passes.

The cells at the corner
-----------------------

Runs 27 and 28 called the cells under RES1's read face read multiplexers. They
are not: tracing the select nets with the most markers in run 28
(``net9752``, ``net9582``, ``net9573``, ``net9342``) back through their
buffers ends at lane 1's operand register ``op_c_i`` (bits 2, 5 and 7), and
their loads are ``o22ai_1`` cells whose other inputs are neighbouring bits of
the multiplicand. They are the lanes' first multiplier stage, the radix-8
partial-product selection of ``gsic_lane`` (``booth_row``), whose digit-select
nets cross the rows of partial-product cells. The fan-in of each lane's
``part_*`` registers back to its operand registers, on run 28's global route:

.. list-table::
   :header-rows: 1

   * - Lane
     - Cells
     - Pins
     - x, median (10% to 90%), um
     - y, median (10% to 90%), um
   * - 0
     - 9,520
     - 68,315
     - 1,800 (1,549 to 2,163)
     - 993 (903 to 1,053)
   * - 1
     - 9,338
     - 67,126
     - 1,143 (875 to 1,440)
     - 1,023 (881 to 1,251)

Lane 1 lay under RES1 and reached up into both gaps beside it (y up to 1,251
um, where the macros' lower edges are at 1,069 and 1,088 um); lane 0 lay under
CORR3. The two stages hold 18,150 of the synthesized netlist's cells (8,157
``nand2_1``, 2,823 ``nand3_1``, 1,196 ``nor2_1``, 895 ``o22ai_1``, 638
``xor2_1`` among them).

Two ways to spread these cells wherever they are placed were tried before a
placement was chosen, and neither was used:

* ``set_placement_padding -instances`` on the 18,150 cells before global
  placement: the placement printed the same wire length at iteration 323 as
  the placement without it, so the global placer does not read padding per
  instance (only ``-pad_left`` and ``-pad_right`` for every cell). It was
  stopped.
* Each cell of drive 1 given its drive-2 twin's footprint during global
  placement and its own master back afterwards (tried up to the placer's call,
  on run 28's power grid): 15,235 cells would grow by 53,113 um2, which takes
  the placer's utilization from 48.4% over its target density of 0.50. It was
  not placed.

The change
----------

Commit 753a003 (``flow/gpl.tcl``) runs each residual bank's face band (70%,
150 um deep) across the gaps' mouths to the neighbouring macros, from CORR2's
east edge to CORR3's west edge above the channel and from CORR0's to CORR1's
below it, and gives the four gaps between the macros of each row the same
partial blockage over their height. The blockages are taken out again before
legalization, as before. The stage's log lists the six:

::

    gpl: partial blockage 797.2 46.4 901.6 443.9 um at 70%
    gpl: partial blockage 797.2 1088.2 901.6 1485.7 um at 70%
    gpl: partial blockage 1381.4 46.4 1485.9 443.9 um at 70%
    gpl: partial blockage 797.2 443.9 1485.9 593.9 um at 70%
    gpl: partial blockage 1381.4 1088.2 1485.9 1485.7 um at 70%
    gpl: partial blockage 797.2 938.1 1485.9 1088.2 um at 70%

The placement ran in a worktree of 0f658ac with this ``flow/gpl.tcl`` and the
padding lines of the first trial left in, which do nothing unless
``::lane_padding`` is set above 0, from run 28's synthesis, floorplan, scan and
power grid, whose inputs are unchanged, at six threads: global placement 31
minutes, stitch to repair 4 minutes, global route with its repair and the clock
rounds 10 minutes. Every later stage ran on the files of commit 753a003, and
the final stage's second run on those of commit ca77e5b. Since the placement
stage's file differs from the committed one only by those inactive lines, the
folder's stamps were afterwards rewritten for the committed files and its
databases touched in stage order, so that ``make`` goes on from them.

At global route
---------------

``make guide-coverage`` on both global routes (run 28's ``7_grt.odb``, run 29's
``7_grt_antennas.odb``), with the tiles grouped by place:

.. list-table::
   :header-rows: 1

   * - Figure at global route
     - Run 28
     - Run 29
   * - mouth of the gap between RES1 and CORR3 (x 1,356 to 1,511 um, y 1,000 to 1,150 um): densest met1 and met2 tiles
     - 24.8 and 18.6
     - 19.2 and 15.7
   * - mouth of the gap between CORR2 and RES1: densest met1 and met2 tiles
     - 19.5 and 14.7
     - 16.2 and 10.5
   * - mouths of the lower gaps (west and east): densest met1 tiles
     - 23.3 and 23.4
     - 20.1 and 19.9
   * - below RES1's read face: densest met1 and met2 tiles
     - 25.1 and 15.6
     - 24.1 and 14.6
   * - densest met1 tile, whole core
     - 26.0 (x 2,225, y 600)
     - 26.9 (x 2,125, y 1,025)
   * - densest met2 tile, whole core
     - 18.6 (x 1,400, y 1,075)
     - 17.1 (x 1,050, y 900)
   * - met1 tiles over 24 and met2 tiles over 16
     - 14 and 18
     - 15 and 10
   * - wire length of the first global route
     - 5,876,488 um
     - 6,026,177 um
   * - resources used
     - 43.52%
     - 44.95%
   * - setup before the global route's repair
     - -1.66 ns
     - -1.86 ns
   * - antenna repair: nets over the ratio at first, diodes
     - 1,465 and 6,680
     - 1,536 and 6,196

No overflow. The clock rounds edited nothing and left clk_core at 2.694 to
3.141 ns (skew 0.447 ns) and clk_cfg at 2.718 to 3.077 ns; the repair after
them (9 buffers, 62 cells sized, 3 hold buffers) left setup at 0.00 ns and hold
at +0.10 ns on the global-route estimate. Since the mouths were relieved and
no other place became as dense as run 28's corner, the placement was routed.

The bounded detailed route
--------------------------

The detailed route stage (commit 753a003, ``flow/drt.tcl`` and
``flow/route_antennas.tcl``) now runs each route in a session of its own and
stops it after 24 passes; up to 100 markers that a route leaves are retried
twice at most by ``flow/eco_retry.tcl``, the ECO's retry, which destroys the
wires of the nets that the markers name and obstructs the markers' spots.
It ran from 04:14 at eleven threads (``make build/flow/8_route.odb``):

.. list-table:: Markers after each pass of the first route
   :header-rows: 1

   * - Passes
     - Run 28
     - Run 29
   * - 0 to 4
     - 96,600, 65,749, 61,379, 21,920, 8,994
     - 93,243, 62,836, 59,413, 20,120, 7,986
   * - 5 to 8
     - 5,201, 3,703, 2,908, 2,312
     - 4,220, 2,384, 1,763, 1,345
   * - 9 to 12
     - 1,837, 1,100, 696, 387
     - 1,034, 407, 198, 81
   * - 13 to 16
     - 348, 278, 246, 213
     - 30, 14, 14, 3
   * - 17 to 24
     - 906, 268, 110, 105, 85, 83, 83, 83
     - 3, 2, 2, 2, 1, 1, 1, 1

After pass 8 no 100 um tile held more than 126 of the 1,345 markers (run 28:
490), and after pass 12, 47 of the 81 lay in one tile under CORR3's east end
(x 2,100 um, y 1,000 um), where the global route's densest met1 tile was. The
route's session took 1 h 37 min and left one met1 spacing between ``_052317_`` and
``net10633`` at x 2,080 um, y 806 um after pass 24; the retry routed the two
nets again in 9 minutes and left none. The antenna round found 118 nets over
the ratio, put in 250 diodes, and its route went from 3,502 markers after its
first pass to none after pass 11 (3,502, 596, 551, 153, 80, 56, 53, 53, 6, 2,
2, 0). One net stays over the ratio for the ECO stage's antenna steps. The
stage took 2 h 7 min in all, against run 28's first route, which was stopped
after 4 h 19 min with 63 markers.

The ECO and the final stage
---------------------------

``make route THREADS=11`` went on from the routed database at 06:22. The
ECO's timing check found 16 setup endpoints and 195 pins over a slew or
capacitance limit. Round 1 changed 125 cells and nets and its route was clean
after pass 6, its antenna step's route after pass 6; 5 setup endpoints were
left. Round 2 (sizing only) left no miss, rounds 4 to 7 and 10 (the clock
rounds) found nothing to edit, and rounds 3, 8, 9, 11 and 12 had nothing to
mend, so ``8_eco.odb`` is round 2's. The final stage, the GDS and its timing
checks followed; ``make route`` ended at 07:27, 3 h 58 min after global
placement started. On this final database (run 29's first):

* timing at sign-off's RC: no setup, hold, slew or capacitance miss at either
  corner, worst hold slack +0.08 ns at ff;
* ``make checks``: every check passes but the utilization, 44.47% (0.844 mm2
  of cells, taps and diodes in 1.898 mm2 free) against the band of 42 to 44%;
  clk_core 2.763 to 3.238 ns (skew 0.475 ns) and clk_cfg 2.677 to 3.022 ns
  (skew 0.345 ns) on the routed wires at the slow corner's maximum RC; scan
  shift through all 8 chains; crossings 48 flops pass; xprop pass;
* ``make views compare-views``: 156 figures within 0.4 ps of the flat timing;
* ``signoff run signoff/gsic.toml -j 10``: SIGNOFF FAIL, 28 checks passed
  (DRC and LVS among them), failed: placement, "taps: 20.47 um (at most 15),
  from u_solver.u_x.q[0]$_DFF_P_ at (747.96, 913.92) to a tap; 17 cells are
  too far"; setup slack +0.069 ns at ss, hold +0.081 ns.

Two faults: the taps, mended in the final stage, and the utilization, which is
open.

Taps. The floorplan's tap cells are locked. ``legalize_changed``
(``flow/edit_procs.tcl``), which the clock rounds at global route call,
locks every placed cell, legalizes the changed ones and then sets every
locked cell to placed, the taps with them; the repair after the rounds
(``flow/grt_repair.tcl``) then legalized with the taps free, and 21 of the
24,506 taps moved, fourteen by 1 to 11 sites along their row and seven into
another row (read against ``7_grt_antennas.odb``, where all were locked in
place). The final stage now gives a row whose neighbouring taps lie more than
29 um apart a tap in the free site nearest the middle of that span (a tap has
only its supply pins, so nothing is routed). Run on this run's ``8_eco.odb`` in
a scratch folder it added 7 taps, and ``signoff run --only placement`` on that
result passed (4 of 4 items). The cause in ``legalize_changed`` is not mended
yet; a layout from an empty folder would move taps again, and the final stage
would mend the gaps in the same way.

Diodes. The antenna repair at global route, with its 30% margin on the
estimate, had put 6,196 diodes in, and 6,466 were in the final database
(16,181 um2, 0.85 points of utilization). With each net's diodes disconnected
in turn, ``check_antennas`` found 1,102 of the 1,436 nets with diodes within
the rule on their routed wires (5,063 diodes). A trial ECO round 13 (run 29b,
a copy of the build folder, not kept in the flow) took out the diodes of those
nets, destroyed their wires so that no stub would be left where a diode's pin
was, and routed them again from round 2's database at eight threads: 26,835
markers after the first pass, one after pass 12. The round's antenna step then
stopped with signal 11 in ``RepairAntennas::setDiodeLoc``, since its names
for new diodes (``ANTENNA_`` and a number) were already taken once diodes had
been removed. Run again from the round's routed database with the kept diodes
renamed, it found 402 nets over the ratio on the new routes and put 1,688
diodes back. That would leave 3,091 diodes and
the utilization near 44.03%, still over the band (reckoned from the counts;
the run was stopped in that route). The round is therefore not in the flow;
the margin of the antenna repair at global route, which put in over four times
as many diodes as the routed nets kept, is where the fix belongs.

The final database with the tap mend
------------------------------------

``make route THREADS=12`` ran the final stage of commit ca77e5b again on the
same ``8_eco.odb`` at 08:15 (the ECO and earlier stamps unchanged): it added 7
taps, and the GDS, the timing checks at both corners and the picture followed
in 4 minutes. Then, side by side:

* ``make checks``: the floorplan check and ``make measure`` fail on the
  utilization alone, 44.47% (844,283 um2 of cells in 1,898,337 um2 free);
  clk_core 2.763 to 3.238 ns (skew 0.475 ns) and clk_cfg 2.677 to 3.022 ns
  (skew 0.345 ns) at the slow corner's maximum RC; the scan checks pass (8
  chains of 1,370 and 1,371 flops, shift through all 8 in simulation);
  ``make crossings`` passes (48 flops); ``make xprop`` passes (600 cycles after
  release, no unknown value);
* ``make views compare-views``: 156 figures (52 at each of three corners)
  within 0.4 ps of the flat timing; the views' clock tree paths at ss are
  clk_core 2.399 and 2.852 ns, clk_cfg 2.500 and 2.829 ns;
* ``signoff run signoff/gsic.toml -j 12 --record``: SIGNOFF PASS, 29 checks
  passed (signoff 1.6d, 28 minutes), with the placement check's 4 items; setup
  slack +0.069 ns at ss (``g_lane[0].u_lane.op_c_i[5]`` to
  ``part_i_low[25]``), hold +0.081 ns at ff and +0.159 ns at tt, static IR drop
  0.05% (0.84 mV); the crossing paths are timed (its crossings, slack and
  exceptions checks pass), and DRC (density not checked, SRAMs as black boxes)
  and LVS pass.

The figures that the sign-off run recorded are in ``runs/signoff.csv``.

The narrowed revision (run 29n)
-------------------------------

``make build/narrow/7_grt.odb BUILD=build/narrow REVISION=narrow THREADS=4``
ran from run 29's stitched database beside the base's global route and
route (the narrowed placement leaves the base's bands out). Its global route
had no overflow (51.24% of the resources used, 6,222,392 um), read -10.93 ns
of setup before its repair (run 28n: -7.11 ns), and the repair after the
antenna step and the clock rounds left -1.49 ns (-171.4 ns in all) with hold
at +0.09 ns; the worst endpoints are the correlation input's skid registers
(``u_corr_buf.u_skid``). The clock rounds left clk_core at 2.758 to 3.250 ns
(skew 0.493 ns) and clk_cfg at 2.998 to 3.216 ns; the antenna repair put in
5,504 diodes. Its detailed route started at 05:22 at four threads.

Continuous integration (run 29ci)
---------------------------------

``.ci/run`` on a clean clone of commit 7761940 (the tree of 753a003) with an
empty HOME, pinned to three cores beside the placement: pass in 15.0 minutes
(bench 16 of 16 with 241.9 cycles a symbol and a turnaround of 67 cycles,
coverage, mutants with the three known survivors, the flow through scan
stitching and its floorplan check, crossings 48 flops pass, the early
sign-off check, the narrowed floorplan and the pin comparison).

Not run
-------

The base was not built by one ``make signoff`` from an empty folder: its
stages ran by ``make`` in one worktree from run 28's power grid, with the
placement stage's file as described above, the stages up to the global route,
the detailed route stage and the rest each started by a ``make`` call of
their own, and the final stage run twice. The
narrowed revision has no detailed route, final database, views or sign-off
run on the current RTL, and the pin comparison was not run on finals. The
cause of the moved taps in ``legalize_changed`` is not mended, and the
utilization is over its band.
