Run 16: ECO rounds, a third clock tree and the narrowed revision routed
=======================================================================

Sign-off of run 15 after its ECO
--------------------------------

Run 15e's final database (run 15 routed, one antenna round, the first ECO
round of 21 cells) was signed off whole with ``signoff`` 1.6d at ``-j 8`` in
30 minutes::

    SIGNOFF OPEN gsic (not signed off): 25 passed; open: antenna, slack, electrical

.. list-table::
   :header-rows: 1

   * - Check
     - Run 15, no ECO
     - Run 15e
   * - setup at ss (func)
     - -0.4637 ns, 6 endpoints, -1.371 ns in all
     - -0.33707 ns, 5 endpoints, -1.224 ns in all
   * - hold at ff / ss
     - +0.0483 / +0.4192 ns
     - +0.0507 / +0.4250 ns
   * - slew and capacitance at ss
     - 137 and 11 pins
     - 20 and 1 pins
   * - antenna nets
     - 113
     - 2
   * - DRC, LVS, IR, routing
     - pass
     - pass

The flow's own check at sign-off's RC read the same setup figure (-0.337 ns,
five endpoints), so the correlation shown in run 15 holds after an ECO. The
worst path is still lane 1's ``op_c_i`` to ``part_q_low``, but not the same
branch: the first round upsized ``_079317_`` to nand2_8, whose input load slowed
its driver ``_079311_`` from 0.467 to 0.652 ns, and a sibling branch through
``_099324_`` became the worst. The antenna misses are ``net8005`` (met2, ratio
502 against 400) and ``net6570`` (met3, 5,436 against 4,687). The slew misses
are again on long nets whose diodes the ECO's antenna round added after its
``repair_design``.

The own checks on run 15e's final database pass (``make checks``: floorplan
and scan chains, 43.60% utilization, ``xprop``, ``scan-sim`` 8 of 8 chains) but
``measure``, where clk_core reads 3.044 to 3.810 ns (skew 0.767 ns).

Views on a routed database
--------------------------

``make views compare-views`` ran on a copy of run 15e's final database at
three threads in 6.6 minutes. Every one of the 156 comparisons (port setup and
hold on each interface, and clock insertion, at ss, tt and ff) lies within
0.4 ps of the flat timing at the same corner with the same SPEF.

Comparison of the views on run 15e (``make compare-views``, selected rows; ns):

.. list-table::
   :header-rows: 1

   * - Port or clock
     - Check
     - Corner
     - Liberty
     - Flat
   * - ``ds_tdata[0]``
     - setup rise
     - slow
     - -1.5424
     - -1.5423
   * - ``ds_tdata[0]``
     - hold rise
     - slow
     - 1.6219
     - 1.6219
   * - ``ds_tdata[0]``
     - setup fall
     - slow
     - -1.2067
     - -1.2067
   * - ``ds_tdata[0]``
     - hold fall
     - slow
     - 1.4188
     - 1.4188
   * - ``cr_tdata[0]``
     - setup rise
     - slow
     - -1.3989
     - -1.3989
   * - ``cr_tdata[0]``
     - hold rise
     - slow
     - 1.4780
     - 1.4780
   * - ``cr_tdata[0]``
     - setup fall
     - slow
     - -1.0748
     - -1.0748
   * - ``cr_tdata[0]``
     - hold fall
     - slow
     - 1.2849
     - 1.2849
   * - ``so_tready``
     - setup rise
     - slow
     - 0.8936
     - 0.8936
   * - ``so_tready``
     - hold rise
     - slow
     - 1.0725
     - 1.0726
   * - ``so_tready``
     - setup fall
     - slow
     - 0.9698
     - 0.9698
   * - ``so_tready``
     - hold fall
     - slow
     - 1.1307
     - 1.1307
   * - ``cfg_awaddr[2]``
     - setup rise
     - slow
     - 0.5155
     - 0.5155
   * - ``cfg_awaddr[2]``
     - hold rise
     - slow
     - 1.5656
     - 1.5656
   * - ``cfg_awaddr[2]``
     - setup fall
     - slow
     - -0.0692
     - -0.0692
   * - ``cfg_awaddr[2]``
     - hold fall
     - slow
     - 1.8816
     - 1.8816
   * - ``ds_tready``
     - clock-out rise
     - slow
     - 4.4587
     - 4.4592
   * - ``ds_tready``
     - clock-out fall
     - slow
     - 4.4511
     - 4.4514
   * - ``cr_tready``
     - clock-out rise
     - slow
     - 4.5694
     - 4.5695
   * - ``cr_tready``
     - clock-out fall
     - slow
     - 4.5567
     - 4.5568
   * - ``so_tdata[0]``
     - clock-out rise
     - slow
     - 4.0870
     - 4.0871
   * - ``so_tdata[0]``
     - clock-out fall
     - slow
     - 3.9914
     - 3.9914
   * - ``cfg_rdata[0]``
     - clock-out rise
     - slow
     - 4.8112
     - 4.8115
   * - ``cfg_rdata[0]``
     - clock-out fall
     - slow
     - 4.5763
     - 4.5766
   * - ``clk_core``
     - insertion min
     - slow
     - 2.6650
     - 2.6650
   * - ``clk_core``
     - insertion max
     - slow
     - 3.3947
     - 3.3947
   * - ``clk_core``
     - insertion min
     - typical
     - 1.5078
     - 1.5078
   * - ``clk_core``
     - insertion max
     - typical
     - 1.9110
     - 1.9110
   * - ``clk_core``
     - insertion min
     - fast
     - 0.9980
     - 0.9980
   * - ``clk_core``
     - insertion max
     - fast
     - 1.2617
     - 1.2617

ECO in rounds
-------------

The ECO stage now runs in rounds (``flow/eco.tcl``), each in sessions of its
own: repair on the previous round's routed database with its extracted
parasitics (``flow/eco_repair.tcl``), routing of the touched nets with one
antenna round (``flow/eco_route.tcl``), and a fresh timing check. Run 15e is
its first round unchanged. The second round keeps margins that the first
showed to be needed: repair_timing read +0.048 ns on the paths it had sized,
which measured -0.337 ns once routed, and the diodes that its antenna round
added after ``repair_design`` left 21 slew and capacitance pins.

Run 15e2 was that second round with the resizer's full move set, a setup
margin of 0.40 ns and a slew and capacitance margin of 20%. It changed 226
cells (153 resized and 16 buffers for slew, 55 resized, 6 pin swaps and 4
clones for setup), routed 1,348 nets again, and its antenna round added 66
diodes. Timing got much worse::

    eco: after round 2, 87 setup and 0 hold endpoints miss, 14 pins over a slew or capacitance limit
    tns max -81.51
    wns max -1.80

The worst path starts at lane 1's ``op_conj`` flop. The round cloned the buffer
that it drives and placed the clone (``clone14891``, buf_6) at (1427, 726) um,
326 um from the flop at (1101, 770), so the flop's sdfxtp_1 drove 162 fF with
a slew of 2.34 ns and a delay of 2.37 ns. Every lane product behind that
signal missed. The second round now sizes and swaps pins only
(``-skip_gate_cloning -skip_buffering -skip_buffer_removal``).

Run 15e3 repeated the second round that way on run 15e's database, outside
make, because the base's earlier stages come from the flow of 3615026. It
resized 153 cells and added 16 buffers for slew, and resized 59 cells and
swapped 6 pins for setup (its own estimate: +0.281 ns against the 0.40 ns
margin). Its first detailed route took 82 minutes at six threads. The flow's
check at sign-off's RC on that routed database, before the round's antenna
step:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 15e
     - Run 15e3, before its antenna round
   * - setup WNS and TNS at ss
     - -0.337 ns, -1.22 ns, 5 endpoints
     - -0.126 ns, -0.25 ns, 2 endpoints
   * - hold
     - +0.051 ns
     - +0.05 ns
   * - slew and capacitance pins
     - 20 and 1
     - 8 and 1

The worst path is again lane 1's ``op_c_i`` to ``part_q_low``. The round's
antenna step was still routing (748 violations in a late pass) when this pass
ran out of time, so it was stopped. Run 15e3 has no final database and no
sign-off run, and the ECO stage, with its two rounds and two antenna steps,
took over three hours in all on this block.

Narrowed revision: placement density and met3
---------------------------------------------

Run 15n's global placement had raised the target density from 0.50 to a
uniform 0.54 (GPL-0302), since the same cells fill 54.0% of the narrowed free
area against 45.5% in the base. A uniform density spreads logic evenly, and
the columns beside the upper SRAMs, which carry the nets from the channel to
the SRAM pins on the outer strips, filled as much as the channel did:

.. list-table::
   :header-rows: 1

   * - Region (upper row unless named)
     - Base, run 15
     - Run 15n (0.54)
     - Run 15n2 (0.60)
   * - gap RES1 to CORR3
     - 19.5%
     - 37.7%
     - 25.2%
   * - east column beside CORR3
     - 4.5%
     - 44.8%
     - 19.2%
   * - west column beside CORR2
     - 19.2%
     - 56.6%
     - 29.3%
   * - channel
     - 48.6 to 49.4%
     - 51.7 to 52.6%
     - 55.0 to 55.7%

The narrowed revision now places at 0.60, the base's headroom over its
utilization (``flow/narrow/gpl.tcl``). Run 15n2 (with that change, on commit
6da685a) overflowed by 210 instead of 508. Its 2D congestion report had only
two cells left, both in the tile that straddles RES0's top edge, and the rest
was layer overflow: 148 on met3 and 60 on met4. Counting its route guides, 84
met3 edges in the channel carried ten routes where the 5% adjustment leaves
nine of ten tracks, and the hottest met4 edges were mostly clock nets, which
are held to met3 and met4. Trials of global routing alone on run 15n2's
repaired database:

.. list-table::
   :header-rows: 1

   * - Trial
     - Overflow
   * - as run 15n2 (met3 0.05, clocks on met3 and met4)
     - 210
   * - met3 0.0
     - 0
   * - met3 0.0 and clocks on met2 to met4
     - 0
   * - ``-use_cugr``
     - 102,549 wire overflow, not usable here

Met3 now keeps every track in ``flow/grt.tcl``, for both revisions.

Third clock tree
----------------

On run 15e's final database clk_core arrives at 3.044 to 3.810 ns (mean
3.364). Traced stage by stage at sign-off's maximum RC:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Cell delay, least / mean / most (ns)
   * - root clkinv_16
     - 1
     - 0.347, its wire 0.218 mean and 0.294 most (0.034 to 0.045 at placement)
   * - top clkinv_16
     - 4
     - 0.436 / 0.493 / 0.567
   * - level 3 and 2, clkbuf_16 at 300 fF
     - 18 and 14
     - 0.318 / 0.442 / 0.734 and 0.268 / 0.479 / 0.712
   * - clock gates sdlclkp_4
     - 232
     - 0.354 / 0.493 / 0.817
   * - balancing delay cells clkbuf_4
     - 782
     - 0.206 / 0.341 / 0.529

The latest sinks (3.810 ns) are read-data flops of RES1 and CORR2 behind
``clk_core_level3_1679``, whose net spans 717 um but was routed as 2,289 um
through the gaps (0.236 ns of wire against 0.014 estimated), with three
delay cells behind it. Routed arrivals exceed the placement estimate by 0.09
to 0.62 ns, 0.26 on average, and unevenly between the top-level branches, so
the balancing, which sees the estimate, cannot remove it. Before balancing
the slowest branches were clock gates that drive two clkinv_16 inputs (0.72
ns against 0.37 with one) and level 3 and 2 buffers at 300 fF.

The tree of commit 26746a0 gives those levels 200 fF and lets a clock gate
drive one inverter or two buffers. On run 15's placed database, at the slow
corner:

.. list-table::
   :header-rows: 1

   * - clk_core (ns)
     - Tree of run 15
     - Tree of 26746a0
   * - placement estimate, least / mean / most
     - 2.897 / 3.110 / 3.303
     - 2.602 / 2.835 / 3.025
   * - global route estimate, least / mean / most
     - 2.858 / 3.135 / 3.545
     - 2.603 / 2.835 / 3.136
   * - delay cells
     - 782
     - 372

Global route predicts the routed arrivals better than placement (run 15's
tree read 0.23 ns later routed than at global route, 0.07 standard
deviation). That puts the new tree near 3.37 ns routed, with skew near 0.55 to
0.65 ns, so skew is not expected to pass with margin. The base has not been
rebuilt with this tree; the narrowed revision of run 16n has it.

Narrowed revision routed (run 16n)
----------------------------------

Run 16n rebuilt the narrowed revision from run 15n2's placement on commit
26746a0 (new clock tree, met3 at 0.0) at ten threads. The tree stage read
clk_core 2.724 to 3.191 ns on placement parasitics after three balancing
passes (442 delay cells). Global routing had no overflow::

    Total          1286272        596239           46.35%             0 /  0 /  0

Its repair met setup on the global-route estimate with 0.288 ns to spare
against the 0.30 ns margin, but the antenna step that follows (6,610 diodes
and 390 jumpers in five iterations, against 5,811 diodes in the base) left the
estimate at -1.73 ns (TNS -34.3 ns, 42 endpoints). The worst net,
``u_solver.sc_sat_im[7]``, spans 174 x 188 um, but its route runs from the gap
beside RES1 north to the top strip, east along it for 711 um on met1 and back
down the east column: about 2.9 mm of guides. Counting every net whose guides
exceed 1.5 times its half-perimeter by 200 um or more, the narrowed revision
has 208 such nets with 109 mm of excess, and the base 154 with 62 mm (mostly
SRAM driver nets that must go round a macro). Detours at the gaps' mouths are
therefore the narrowed revision's next fault to fix, ahead of timing repair.
Detailed routing was started anyway, because this pass had no time for another
placement.

Detailed routing at ten threads was much slower than the base's. Violations
after each pass:

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
   * - run 16n
     - 118,650
     - 87,412
     - 84,226
     - 43,494
     - 23,545
     - 15,089
     - 11,569
     - 9,007
     - 7,618
     - 6,995
     - 3,596
     - 2,483
   * - run 15 (base, 14 threads)
     - 85,497
     - 59,085
     - 54,420
     - 17,733
     - 6,189
     - 2,831
     - 1,730
     - 1,250
     - 1,022
     - 604
     - 418
     - 193

The router was still converging when it was stopped after 203 minutes,
because this pass had no time left for the antenna round, the ECO and a
sign-off run. The narrowed revision therefore has no routed database, no views
and no sign-off run.

Not run
-------

- ``make signoff`` has not run both revisions in one go. From the stage times
  above the base alone needs about six hours at eight threads (detailed route,
  one antenna round and two ECO rounds make most of it), against the four and
  a half allowed.
- The base has not been rebuilt with the third clock tree or with met3 at 0.0.
- Run 15e3 and run 16n have no final database, so no views, pin comparison
  or sign-off run of them exists. The views and their comparison ran on run
  15e only.
- The DRT-1231 retry of the ECO stage has still not been exercised.
- CI was not timed on a clean clone in this pass.
