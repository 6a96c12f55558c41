Run 17: the base rebuilt with the third clock tree, and the narrowed channel
============================================================================

Base, run 17
------------

Run 17 rebuilt the base from its placed database on commit 5d261ae, at ten
threads, from the clock-tree stage on: the third clock tree, met3 with every
track at global route, and the ECO stage in two rounds. Synthesis, floorplan,
scan, power grid, global placement, stitching and detailed placement are run
15's databases: the stamps of those stages matched the commit's inputs, so
make did not rebuild them (the same netlist and placement as runs 15 and 15e).

Stage times at ten threads:

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Result
   * - clock tree and repair
     - 3 min
     - clk_core 2.602 to 3.025 ns on placement parasitics (372 delay cells);
       625 buffers, 807 hold buffers
   * - global route, repair, antennas
     - 5 min
     - no overflow; -1.35 ns (TNS -112 ns) before repair, 0.00 after repair
       and antennas, hold +0.10 ns; 5,818 diodes and 392 jumpers
   * - detailed route
     - 172 min
     - 0 violations after 43 passes
   * - antenna round
     - 51 min
     - 104 nets, 260 diodes; 0 violations after 23 passes; 7 nets left
   * - ECO round 1
     - 3 min repair, 18 min route, about 12 min antenna step
     - 25 cells added or resized, 72 nets routed again
   * - ECO round 2
     - stopped at its start
     - no time left in this pass for its route
   * - final, GDS, timing
     - 2.7 min at 14 threads
     -

The detailed route's violations after each pass:

.. list-table::
   :header-rows: 1

   * - Passes
     - Violations
     - Wall time of the passes
   * - 0 to 3
     - 88,270, 58,166, 56,027, 20,187
     - 43 min
   * - 4 to 8
     - 7,656, 4,414, 2,953, 2,330, 1,500
     - 20 min
   * - 9 to 19
     - 1,192, 688, 336, 301, 289, 277, 263, 262, 629, 152, 111
     - 79 min
   * - 20 to 42
     - 46 down to 3, then 0 at pass 42
     - about 10 min

Passes 9 to 19 took 79 minutes for about 1,100 violations, almost all met1
shorts and spacing (at pass 15: 139 shorts and 82 spacing on met1, 24 and 16 on
met2, 2 mcon). Where the router's time goes is therefore its tail on a few
hundred met1 markers, not the first passes (run 15's whole detailed route took
76 minutes at fourteen threads).

The routed database after the antenna round (``8_route``), timed by the flow
at sign-off's RC: setup -0.29 ns (TNS -1.32 ns, 12 endpoints), hold +0.06 ns,
191 slew and 15 capacitance pins. Its clocks (``make measure`` on
``8_route.odb``, slow corner, maximum RC of the routed wires):

.. list-table::
   :header-rows: 1

   * - Clock
     - Run 15e (second tree)
     - Run 17 routed
   * - clk_core arrivals
     - 3.044 to 3.810 ns
     - 2.689 to 3.203 ns
   * - clk_core skew
     - 0.767 ns
     - 0.514 ns
   * - clk_cfg arrivals
     - 2.870 to 3.218 ns
     - 2.453 to 2.799 ns
   * - clk_cfg skew
     - 0.348 ns
     - 0.346 ns

Both clocks now meet insertion (3.5 ns) and skew (0.6 ns). The forecast of
run 16 (about 3.37 ns and 0.55 to 0.65 ns) was pessimistic by about 0.17 ns:
the latest sink reads 0.18 ns above the tree stage's placement estimate (3.203
against 3.025 ns), where the old tree's read 0.51 ns above (3.810 against
3.303 ns).

The first ECO round changed 25 cells (12 resized for slew and capacitance, 13
upsized for setup) and routed 72 nets again. The flow's check at sign-off's RC
after it: setup -0.01 ns on one endpoint, hold +0.06 ns, 25 slew and 3
capacitance pins. The second round (sizing and pin swaps only) had begun its
repair when it was stopped, because its route and antenna step (about two
hours on run 15e3) did not fit in this pass. The first round's database was
copied to ``8_eco.odb``, as the stage does with its last round, and make built
the final database, the GDS and the picture from it (run 17e).

Sign-off of run 17e
-------------------

Run 17e's final database was signed off whole with ``signoff`` 1.6d at
``-j 12`` (``--record``, ``runs/signoff.csv``)::

    SIGNOFF FAIL gsic (not signed off): 25 passed; failed: antenna; open: slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Run 15e
     - Run 17e
   * - setup at ss (func)
     - -0.33707 ns, 5 endpoints, -1.224 ns in all
     - -0.013165 ns, 1 endpoint
   * - hold at ff / ss
     - +0.0507 / +0.4250 ns
     - +0.0592 / +0.3684 ns
   * - slew and capacitance at ss
     - 20 and 1 pins
     - 25 and 3 pins; one capacitance pin at tt and ff as well
   * - antenna nets
     - 2
     - 0
   * - DRC, LVS, IR, routing
     - pass
     - pass (DRC 25 min of the 26)

The antenna check found no net over the ratio; it failed only on the stale
pending row ``gsic:antenna`` ("nothing fails under the pending row"). With
that row removed, ``signoff run --only antenna`` passes (127 s), so with the
pending rows of this record the verdict would read SIGNOFF OPEN on slack and
electrical; the whole run was not repeated. The rows of clk_core's insertion
and skew go too: ``make measure`` passes them on the final database (2.688 to
3.203 ns, skew 0.515 ns; clk_cfg 2.454 to 2.798 ns, skew 0.344 ns), and with
the new rows ``make measure`` passes. ``make checks`` on the final database:
the floorplan check (43.35%), ``xprop`` and ``scan-sim`` (8 of 8 chains) pass.

The worst setup path (sign-off, ss, maximum RC), in short::

    clk_core (in) -> root clkinv_16 -> top clkinv_16 -> u_op_gate sdlclkp_4
      -> ... -> g_lane[0].u_lane.op_conj/CLK                      3.004 ns
    op_conj/Q sdfxtp_1, 14.7 fF                                   3.795
    place10423 buf_12, fanout 18, 203 fF                          4.243
    place10422 clkbuf_4, fanout 10, 102 fF                        5.017
    _075712_ xnor2_2 -> place8355 clkbuf_4, fanout 16, 107 fF     6.043
    ... 33 further cells, mostly nand2_1 ...
    part_q_low[19]/D                                             14.544 ns
    required (period 12.66 ns plus the capture clock)       slack -0.013 ns

The path is again the conjugate select of a lane fanning out to the partial
products; its two buffers with fanouts of 18 and 10 cost 1.22 ns. The slew
misses are on long nets with antenna diodes and at SRAM drivers (worst 1.579
ns against 1.5), and ``u_res_buf.u_bank_q``'s ``dout1[4]`` drives 36.58 fF
against its 27.56 fF limit, at every corner: the SRAM's own output must get a
buffer nearer to it.

Views of run 17e
----------------

``make views compare-views`` ran on run 17e's final database at five threads
in 4.8 minutes. All 156 comparisons (port setup and hold on each interface,
and clock insertion, at ss, tt and ff) lie within 0.4 ps of the block's flat
timing at the same corner. The views' clock insertion at ss: clk_core 2.327
to 2.817 ns, clk_cfg 2.298 to 2.626 ns (``min_clock_tree_path`` and
``max_clock_tree_path``), without the port's driving cell; tt 1.286 to 1.577
and ff 0.861 to 1.060 ns for clk_core.

Narrowed revision: the channel's region adjustment
--------------------------------------------------

Run 16n's global route detoured long nets out of the narrowed channel. Its
estimate before repair read -7.57 ns. Global routing alone on its repaired
database, without timing repair, with no overflow in each case:

.. list-table::
   :header-rows: 1

   * - Database, capacity
     - WNS before repair
     - TNS
   * - narrowed (16n), met1 0.20, met2 0.10, channel region +0.25 and +0.22
     - -7.57 ns
     - -367 ns
   * - narrowed (16n), the same without the region
     - -3.85 ns
     - -142 ns
   * - base (run 17), met1 0.20, met2 0.10, with the region
     - -1.35 ns
     - -112 ns
   * - base (run 17), met1 0.35, met2 0.25, no region
     - -3.04 ns
     - -126 ns
   * - base (run 17), met1 0.45, met2 0.35, no region
     - -16.73 ns
     - -517 ns

The worst endpoints of the narrowed trials are lane 0's ``part_i_high``
flops. Holding back capacity detours nets before it spares the router: at 0.45
and 0.35 on the base the route had no overflow but paths of 16 ns over their
period. The base keeps its figures.

The narrowed revision's global route now has no region adjustment
(``flow/narrow/grt.tcl``, commit 16558a3). The antenna step after repair then
took the estimate from 0.00 to -0.34 ns, so a second timing repair runs when
the antenna step leaves a setup miss; in the same session it stopped with
EST-0104 (inconsistent parasitics state) twice, and it now runs in a session
of its own (``flow/grt_repair.tcl``, commit 3e1a0b0). Run 17n, from run 16n's
repaired database on that commit at five threads:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - global route
     - no overflow, -3.85 ns before repair
   * - repair
     - 78 and 32 buffers, 33 hold buffers; 0.00 ns after
   * - antennas
     - 5,442 diodes, 515 jumpers; -0.34 ns after (41 endpoints)
   * - second repair (own session)
     - 33 buffers, 105 hold buffers; 0.00 ns, hold +0.10 ns; 1 diode and 11
       jumpers after; no antenna violation

But the detailed router found the channel much harder without the region:

.. list-table::
   :header-rows: 1

   * - Pass
     - Run 16n (region, 10 threads)
     - Run 17n (no region, 5 threads)
   * - 0
     - 118,650 (met1 shorts 59,563)
     - 149,412 (met1 shorts 89,500)
   * - 1
     - 87,412
     - 127,718
   * - 2
     - 84,226
     - 123,918
   * - wall time of pass 0
     - 17 min
     - 32 min

Run 17n was stopped after pass 2 (172 minutes in all), because it would not
have finished in this pass. Its wire length after pass 0 was 4.25 m against
4.35 m with the region: the detours shrank, but the met1 demand that the
region kept away from the channel came back as shorts. Neither setting suits
the narrowed channel: one detours, the other leaves met1 over full. The next
attempt is to lower the channel's cell density (the base's channel holds 49%,
the narrowed one 55 to 56%) by moving logic into the gaps and columns, which
run 15n2 left at 19 to 29%, rather than to trade one router against the other.

Not run
-------

- ``make signoff`` from an empty build folder: not run. Run 17 took 4.4 hours
  from the clock tree to the first ECO round at ten threads, two thirds of it
  in the detailed route and its antenna round, against 4.5 hours allowed for
  the whole base with sign-off.
- The second ECO round of run 17: stopped at its start.
- The narrowed revision: no routed database, no views, no sign-off.
