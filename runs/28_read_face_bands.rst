Run 28: bands along the residual banks' read faces
==================================================

Run 27's first detailed route of the current RTL stalled below RES1 (426
markers after pass 15, no longer converging). This run found the cause in the
global route's demand, changed the placement at that cause, judged two
settings at global route, and routed the better one.

The cause
---------

``scripts/guide_coverage.tcl`` (``make guide-coverage``, commit d45992a) reads
the guides that the global route stores in the database and sums, for each
layer and each 25 um tile, the guides' area over the tile's area: the mean
number of nets whose guides cover a point of the tile. It stops on a database
without guides (seen on run 27's ``3_pdn.odb``). On run 27's ``7_grt.odb`` the
densest tiles of met1 and met2 in the whole core were the tiles of the
detailed route's tail:

.. list-table::
   :header-rows: 1

   * - Layer
     - Densest tiles (x, y in um: guides)
   * - met1
     - (1075, 1025): 34.5, (1075, 1050): 31.4, (1150, 1050): 30.7, (1175, 1025): 30.4, (1050, 1025): 30.1
   * - met2
     - (1050, 1025): 19.1, (1075, 1025): 18.9, (1075, 1050): 18.5, (1100, 1025): 18.3, (1400, 1075): 18.3
   * - met3
     - (1050, 950): 13.7, (1175, 950): 13.3, (1050, 925): 13.1, (1075, 1050): 13.1, (1125, 975): 13.1

Of the 676 markers after pass 12 (``8_route_drc.rpt-12.rpt``), 224 lie in the
50 um tile at x 1,050 um, y 1,000 um and 412 are met1 shorts. Averaged over a
75 um square, met1 reached 26.6 there and at most 23.8 anywhere else. Tile
density and pin count do not single the place out: cells filled 40 to 57% of
the tiles there after placement, as elsewhere in the channel's west half, and
the busiest pin tile (233 pins in 625 um2) lies at x 825 um. What is there is a
block of read multiplexers fed from RES1's read face: 64 ``nand2_1`` and 59
``o22ai_1`` cells among the 388 cells of a 70 by 65 um square, on buffered
select nets of 19 to 33 pins that cross each other (``net9793``, ``net9797``,
``net9777``, ``net8960``, the nets with most markers).

The change
----------

Global placement now gets a partial placement blockage in a band 150 um deep
along each residual bank's read face, over the bank's width, and takes it out
again before legalization (``flow/gpl.tcl``; the narrowed revision keeps its
own corner bands and leaves these out). Two settings of the band were placed
and globally routed side by side from run 27's synthesis, floorplan, scan and
power grid, whose inputs are unchanged (run 28p): 50% at eight threads and 70%
at six threads, each in a folder of its own.

.. list-table::
   :header-rows: 1

   * - Figure at global route
     - Run 27 (no band)
     - Band at 50%
     - Band at 70%
   * - densest met1 tile below RES1
     - 34.5
     - 23.5
     - 25.1
   * - densest met1 75 um square below RES1
     - 26.6
     - 20.5
     - 20.8
   * - densest met1 tile, whole core
     - 34.5
     - 26.8 (x 625, y 475)
     - 26.0 (x 2,225, y 600)
   * - densest met1 75 um square, whole core
     - 26.6
     - 22.6 (x 2,175, y 625)
     - 22.5 (x 2,200, y 600)
   * - met1 tiles over 24
     - 107
     - 17
     - 14
   * - wire length of the first global route
     - 5,773,995 um
     - 6,001,882 um
     - 5,876,488 um
   * - setup before the global route's repair
     - -2.09 ns
     - -2.90 ns
     - -1.66 ns
   * - antenna repair: diodes and jumpers
     - 5,879 and 373
     - 6,034 and 445
     - 6,680 and 376

Both bands take the hot spot away. The band at 70% does it with 2.1% less wire
than the band at 50% and a better estimate before repair, and its densest
squares lie where run 27's routed, so it was kept (commit d45992a, with the
comment's wording changed from the placed file's; the stage's stamp was
rewritten, since its code is the same). The placement at 50% was stopped in
its global route's repair.

The kept placement (band at 70%, global placement 32 minutes at six threads)
came through global route with no overflow (43.52% of the resources used), the
antenna repair found 1,465 nets over the ratio with its 30% margin and put in
6,680 diodes and 376 jumpers, the clock rounds left clk_core at 2.762 to 3.250
ns (skew 0.488 ns) and clk_cfg at 2.803 to 3.133 ns and edited nothing, and
the repair after them left setup at 0.00 ns and hold at +0.10 ns on the
global-route estimate (129,301 cells, diodes and taps included).

The detailed route (run 28)
---------------------------

The detailed route started at 22:36 from that global route at twelve threads
(``make route`` in a worktree of commit d45992a). Markers after each pass:

.. list-table::
   :header-rows: 1

   * - Passes
     - Run 27 (no band)
     - Run 28 (band at 70%)
   * - 0 to 4
     - 95,958, 65,826, 63,566, 24,645, 11,755
     - 96,600, 65,749, 61,379, 21,920, 8,994
   * - 5 to 8
     - 7,223, 5,282, 4,442, 3,455
     - 5,201, 3,703, 2,908, 2,312
   * - 9 to 12
     - 2,648, 1,561, 940, 676
     - 1,837, 1,100, 696, 387
   * - 13 to 16
     - 579, 446, 426, stopped
     - 348, 278, 246, 213
   * - 17 and on
     -
     - 906, 268, 110, 105, 85, 83, 83, 83, 83, 63; stopped in pass 27

RES1's read face no longer holds the tail: the 50 um tile at x 1,050 um, y
1,000 um held 23 markers after pass 8 and none after pass 12, and the region
below the face (x 1,000 to 1,250 um, y 900 um to the face) 579, 83 and none
after passes 8, 12 and 16. The
tail moved to RES1's lower east corner, where the band ends and the gap to
CORR3 opens (x 1,350 to 1,450 um, y 1,050 to 1,100 um): 844 of the 2,312
markers after pass 8, 190 of 387 after pass 12 and 191 of 213 after pass 16,
met1 and met2 shorts and spacings. The global route had already named the
place: its densest met2 tile was there (x 1,400 um, y 1,075 um: 18.6 guides,
against 18.3 in run 27, where it came fifth), and two of its twelve densest met1
tiles, which the choice above did not weigh. The cells there are the same kind
of read multiplexer, pushed to the band's east end and into the gap itself (391
cells in an 80 by 60 um square, 87 ``nand2_1``, 37 ``nand3_1`` and 27
``o22ai_1`` among them, and ``o22ai_1`` cells at x 1,390 um up to y 1,139 um
inside the gap), on select nets of 26 to 36 pins (``net9573``, ``net9752``,
``net9342``, ``net9582``). The same corner held the ECO route's stubborn shorts
of runs 26b and 26c.

From pass 16 on the corner held nearly all markers (82 of 83 after pass 24),
and passes took 10 to 33 minutes. The route came to 63 markers after pass 26
and was stopped at 02:55, 4 h 19 min in, during pass 27, so that the work could
be closed inside its time; the stage leaves no database before the router
ends, so there is none.

The narrowed revision (run 28n)
-------------------------------

``make build/narrow/7_grt.odb BUILD=build/narrow REVISION=narrow THREADS=3``
ran beside the base's route from run 28's stitched database (its placement
leaves the base's face bands out). Its global route had no overflow (53.00% of
the resources used) and 6,162 diodes; the clock rounds left clk_core at 2.679
to 3.241 ns (skew 0.562 ns) and clk_cfg at 2.775 to 2.998 ns, and the repair
after them left setup at -0.65 ns (-24.9 ns total) and hold at +0.09 ns on the
estimate, where run 26n's repair met setup.
Its detailed route (three threads, beside the base's tail) came to 121,566,
87,735 and 81,116 markers after passes 0 to 2 and was stopped with the base's.

Continuous integration (run 28ci)
---------------------------------

``.ci/run`` on a clean clone of commit 655ff2e (the bands at 50%) with an empty
HOME, pinned to three cores beside the two placements of run 28p: pass in 14.5
minutes (bench 16 of 16 with 241.9 cycles a symbol and a turnaround of 67
cycles, coverage, mutants, the flow through scan stitching and its floorplan
check, crossings 48 flops pass, the early sign-off check, the narrowed
floorplan and the pin comparison).
On a clean clone of commit d45992a (the bands at 70%), in the same way beside
the two routes: pass in 14.5 minutes, with the same figures.

Not run
-------

The antenna round, the ECO, the final database, the GDS, ``make checks``, the
views and the sign-off run of the current RTL did not run, so there is no
verdict, and the crossing paths of the new RTL have not been timed in a
sign-off run.

The next layout needs the corner mended at placement as RES1's face was: the
read multiplexers must not be pushed to the band's ends and into the gaps
beside RES1, and the choice must weigh met2 and the band's ends as well as
met1 (``make guide-coverage`` lists every layer). Since the router repeats
exactly, an unchanged rerun would stall in the same place. A first route that
ends after a fixed number of passes and hands its few stubborn markers to a
retry like the ECO's (``flow/eco_retry.tcl``) would give the stage a database
either way. The narrowed revision's global-route repair leaves -0.65 ns of
setup on the current netlist.
