Design review
=============

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. Each row below is a fault
that a case showed, with its fix and the test or run that covers it. Rows R1 to
R11 come from the first round, rows C1 to C5 from a second round held once the
first RTL was being written, and rows L1 to L26 from the layout runs. No
requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Group 1 detects symbol t-1 near cycle 143 of period t. Its 16 lag MACs into group 2 at t-2 queue behind about 108 others and land after group 2 has read its residuals.
     - high
     - Scoreboard by group and symbol. A solve starts only when no task into its residuals is pending. The back-lag tasks into the next group go first.
     - bit-exact scoreboard in every bench run, an assertion in ``gsic_sched`` that no solve starts with a task pending, mutants
   * - R2
     - Counting only 288 MACs a symbol leaves out each group's forward lag into its own users at s+1, and shows one lane fitting SF16.
     - high
     - 352 MACs a symbol, 176 cycles on two lanes. One lane fits only SF32.
     - model includes every term, bit-exact comparison, ``cycles_per_symbol`` of the workload run
   * - R3
     - Group 0's forward-lag term into symbol t+1 is written before the input writes t+1, and the input overwrites it when the inputs are paced.
     - high
     - Group 0's forward-lag tasks are held until symbol t+1 has been written on both inputs. The input never writes a ring slot before its symbol is retired.
     - paced run (one symbol every 329 cycles), bit-exact
   * - R4
     - Counted from final residuals, group 0's turnaround can be thousands of cycles, and at a drain group 1's last update comes about 200 cycles before its solve.
     - high
     - The own forward-lag and zero-lag tasks into a group are issued when its factorization starts, so the last update always follows that start. The solver is built for F + S of at most 70 cycles.
     - ``group_turnaround_cycles`` from the TURNAROUND register in every run that measures it, goal at most 72
   * - R5
     - The next header arrives during the drain. With one set of state, the drain's solves use the new powers with the old order, and a group size change drops soft symbols.
     - medium
     - One set per slot (powers, noise loading, ranking, group size, shift, enable), two sets live, each symbol solved with its own slot's set.
     - short-slot run with new powers and configuration at every header
   * - R6
     - Output beats carry no user identity, and the order changes every slot.
     - medium
     - User index on ``so_tdest``, first symbol of a slot on ``so_tuser``. Only per-user order is guaranteed.
     - per-user scoreboard in every run
   * - R7
     - After a core reset alone the sources resume mid-symbol, and every later symbol straddles two.
     - high
     - ``tlast`` on every header and symbol, start-of-slot flag and slot number on ``tuser``. After a reset the inputs drop beats to the next start. A framing error sets a sticky bit and ends the slot.
     - core reset runs in mid-traffic, malformed-symbol run
   * - R8
     - A reset of clk_cfg alone changes the running core, and an asynchronous clear close to a clk_core edge makes the crossing untimed.
     - medium
     - Commit bit and four-phase handshake. A clk_cfg reset clears only the registers and the request. Flops that cross take a synchronous reset.
     - clk_cfg reset run with unchanged output, STA of the crossing paths in func mode
   * - R9
     - ``so_tready`` low for 500 cycles fills the FIFO, and the turnaround then reads 72 plus the stall.
     - medium
     - Output room is reserved before a group's factorization starts.
     - back-pressure run, turnaround held to 72
   * - R10
     - The macro row (2006 um with four 40 um gaps) does not fit a 2000 um core at 1.5:1.
     - high
     - Core width set by the macro row, height from the measured cell area at 43%, aspect 1.5 to 1.6.
     - ``scripts/check_floorplan.tcl`` in CI on every placed database
   * - R11
     - Seven of nine correlation read-address pins lie at the outer ends of the macros, 0.4 to 0.8 mm from the channel.
     - low
     - Read-address registers are placed in the gaps and get a full cycle.
     - placed timing at the slow corner
   * - C1
     - A slot drain detects groups 1 to 3 at the slot's last symbol before group 0 at the next, so 12 users keep the stronger users' next-symbol interference in every slot. A model written from the same plan hides it.
     - high
     - The wavefront runs through slot boundaries inside a burst with both slots' sets live. It drains only at the end of a burst (final flag, framing error, slot mismatch or core reset). The model follows the same rule.
     - workload and short-slot runs, bit-exact across slot boundaries
   * - C2
     - The despread input runs a slot ahead. A core reset then leaves the despread input at the header of slot N+2 and the correlation input at N+1, which pair for good with clean status.
     - high
     - Both inputs carry the slot number on ``tuser``. At each slot start both wait until the other has reached its start beat, and the older slot is dropped until the numbers match.
     - slot-number run and core reset runs
   * - C3
     - One misplaced ``tlast`` leaves group 1 waiting for a symbol that never comes, while the healthy input fills the correlation slots and stops.
     - high
     - A framing error on either input ends the slot at the symbol before the error. Both inputs discard the rest of the slot, and the burst drains there.
     - malformed-symbol run
   * - C4
     - In shift, scan_clk enters through both clock ports. Chains stitched by placement mix flops of both trees, and a skew of 300 ps between the ports in the chip loses a bit.
     - high
     - The clk_cfg flops open one chain, followed by one lock-up latch ahead of its clk_core flops, so no other chain changes clock tree. The maximum skew between the two clock ports is stated in the integration notes and added as inter-clock uncertainty on the functional crossings.
     - ``scan_lockup`` in ``scripts/check_floorplan.tcl``, ``make scan-sim`` through every chain, shift-mode timing in sign-off
   * - C5
     - Software has written a new group size but not committed it when the core alone is reset. The core then takes the uncommitted value with the old scaling.
     - medium
     - A committed copy of the configuration is kept on clk_cfg, changed only by COMMIT. The handshake and the copy after a core reset both read it.
     - core reset run with written but uncommitted registers
   * - L1
     - The flow timed routed databases with the platform's extraction rules and one RC for both corners. On run 13 sign-off read setup 0.31 ns worse.
     - high
     - ``flow/extract.tcl`` extracts each corner with the kit's calibre rules and via resistances, for the timing check, the ECO and ``make measure``. Both repair stages keep 0.30 ns of setup margin.
     - run 15: flow and sign-off agree within 1 ps on setup and hold at ss and ff
   * - L2
     - The run-time SRAM Liberty dropped every slew limit, so repair never saw the 0.5 ns default that sign-off holds the macro pins to.
     - medium
     - Only the 0.04 ns limit on address and mask pins, which sign-off excepts, is dropped.
     - run 15, sign-off electrical (no macro pin among the misses)
   * - L3
     - The outline was sized from an estimated 0.786 mm2 of cells, and the routed block held 0.837 mm2 (45.67%).
     - medium
     - The floorplan derives the core from run 13's final cell area, corrected for the diodes and buffers of later trials.
     - run 15: 43.55%, ``make measure``
   * - L4
     - 109 of 114 antenna nets were SRAM inputs on met4, which detailed routing detours past the ratio.
     - high
     - A buffer 10 um outside the macro edge at each SRAM input, long nets buffered, and diodes at global route with a 30% margin.
     - run 15: no antenna net at an SRAM pin
   * - L5
     - Each macro's write port, first read port and most address pins face its strip. With the strip under RES0 packed with logic, global routing overflowed at its corners (105), and with the gaps blocked instead around both residual banks (3,328).
     - high
     - Soft placement blockages over both strips keep the global placer out of them.
     - run 15: no overflow at global route
   * - L6
     - The clock tree of 359c87a reached 4.244 ns of insertion and 0.854 ns of skew on clk_core.
     - high
     - The tree of 9747926.
     - run 15: 3.794 ns and 0.750 ns, still over the limits (``signoff/pending``)
   * - L7
     - The ECO of trial 13e changed 334 cells and took two hours of routing, because the stages before it left too much.
     - medium
     - Margins at sign-off's RC before routing.
     - run 15: the ECO changed 21 cells
   * - L8
     - At the narrowed revision's utilization (54.0% of its free area at placement) the placer raised its 0.50 target to a uniform 0.54 and filled the gaps and the columns beside the SRAMs like the channel, which the through nets to the outer strips need. Global route overflowed by 508.
     - high
     - The narrowed revision places at 0.60, the base's headroom over its utilization.
     - run 15n2: gaps and columns at 19 to 29%, 210 overflows
   * - L9
     - The 5% met3 adjustment left nine of ten tracks on edges that carried ten routes in the narrowed channel (148 met3 and 60 met4 overflows).
     - medium
     - Met3 keeps every track at global route.
     - run 16n: no overflow at global route
   * - L10
     - An ECO round with cloning allowed placed a clone 326 um from its flop, which then drove 162 fF in 2.37 ns, and 87 endpoints missed by up to 1.80 ns.
     - high
     - ECO rounds after the first size and swap pins only.
     - run 15e3
   * - L11
     - Clock gates driving two clkinv_16 inputs (0.72 ns) and upper tree levels at 300 fF (up to 0.70 ns) set the latest clk_core branches, and the balancing raised every other branch to them (3.044 to 3.810 ns routed).
     - high
     - Upper levels at 200 fF, and each gate drives one inverter or two buffers.
     - run 17e: clk_core 2.688 to 3.203 ns routed, skew 0.515 ns (run 16n on the narrowed revision before it)
   * - L12
     - The channel's region adjustment, which spares the base's router, detoured the narrowed revision's long nets through the gaps and along the top strip (-7.57 ns before repair against -3.85 ns without it).
     - high
     - Without the region the narrowed channel overfilled met1 at detailed route (149,412 violations after the first pass, run 17n), so the region is back, a second timing repair follows the antenna step, and the channel holds less logic: at a placement density of 0.575 it is 50.4% full and global routing has no overflow (run 18n2, 0.00 ns after the second repair); 0.55 overflowed at the columns' mouths (run 18n). Open until the narrowed revision routes.
     - run 17n
   * - L13
     - The detailed router's tail sets the base's run time: passes 9 to 19 took 79 of its 172 minutes for about 1,100 met1 markers.
     - medium
     - In run 20 the route took 112 minutes at eight threads and its passes 8 to 12 ran on one to two threads; 62% of the markers after pass 8 lay within 30 um of the gaps between the SRAMs, at their mouths into the channel. Soft placement blockages at the mouths lengthened the wires by 5 to 7% and were rejected at global route (run 21). Partial blockages at 70% over the gaps and across their mouths along the residual banks' faces (row L23) lengthened the global route's wire by 2.5%, and the first route came to one marker after pass 16 with no 100 um tile holding more than 126 markers after pass 8 (run 29). Each route of the stage now stops after 24 passes, and up to 100 markers left go to the ECO's retry.
     - run 17, run 20, run 29
   * - L14
     - The clock trees' upper buffers stand in the gaps between the SRAMs, where the strips' nets run, and clock nets may use met3 and met4 only: routed, a gated branch in the gap between RES0 and CORR1 drove 0.515 pF, and clk_core reached 4.099 ns (skew 1.032 ns) against 3.239 ns on placement parasitics. Tree cells whose sinks centre over a macro are pushed to its edge, far from driver and loads, and the balancing delay cells were sized on the estimates.
     - high
     - ECO rounds on the routed tree (``flow/eco_clock.tcl``): cells moved beside their driver, twins for slow outputs, delay cells taken out of late branches, repeaters at the far end of long leaf nets, clock nets allowed on met2 from round 4. clk_cfg now meets both targets (2.967 to 3.110 ns), and sign-off's clock slew passes. clk_core is still open at 2.913 to 4.008 ns (skew 1.095 ns): the branches through the mouth of the gap between RES0 and CORR1 stay late. The tree builder itself is unchanged.
     - run 20, run 22
   * - L15
     - The flow's timing check at sign-off RC read hold +0.05 ns where sign-off found -0.098 ns at ff and -0.072 ns at tt on paths from the input port cfg_wdata[0], so the ECO did not repair them. The port budgets are set against the register at the mean clock arrival, and the flow's check loaded both corners, so its reference register differed from sign-off's, which loads one corner (``u_regs.cfg_rdata[3]``, 0.39 ns ahead of the capture flops at ff); sign-off also times tt, which the flow does not.
     - high
     - The capture flops' late clk_cfg branch was moved (clk_cfg skew 1.101 to 0.143 ns), and the flow's check now runs one corner a session. Sign-off's hold passes.
     - run 22, sign-off
   * - L16
     - With both corners in one session, the flow's check read no SRAM output over its capacitance limit, and OpenSTA's list of violators leaves such a pin out even at one corner, though its worst slack counts it: sign-off found CORR1's ``dout1[22]`` at 28.43 fF against 27.56 after ECO round 8.
     - medium
     - From ECO round 8 on and on the final database the check runs one corner a session and tests every SRAM output against its view's limit, so that the ECO's macro output buffers see them: three CORR1 outputs (28.11 to 28.43 fF) were buffered in round 9.
     - run 22
   * - L17
     - After the clock rounds, 207 clk_core pins came after 3.5 ns (up to 4.008 ns): a twin split by position left the factor clock's three far branches on a clkbuf_16 at 0.515 ns of slew, repeaters at the far end of 490 to 880 um wires took their slow edge, and CORR3's lone clock pin at the top of a full gap was reached by a 1,993 um detour behind a repeater.
     - high
     - ECO round 10 feeds a late leaf that clocks one macro pin from the lowest ancestor with 1.0 ns to spare, gives a slow tree cell a twin for its near late loads, moves far repeaters halfway, and moves the diodes of rerouted clock nets beside their drivers: clk_core 2.913 to 3.493 ns, skew 0.580 ns.
     - run 23
   * - L18
     - Synthesis does not repeat: two runs of ``make synth`` in one folder number the buffers that Yosys's ``insbuf`` adds for pass-through wires in another order. The cells and their connections are the same (89,823 cells compared as a multiset), but placement reads them in order, so a build from an empty folder gives another layout of the same circuit.
     - medium
     - ``scripts/canonical_netlist.py`` numbers those buffers by their output nets after synthesis; three runs in two folders then gave identical netlists. Address randomisation off (``setarch -R``) had not changed it. Runs 20 to 23 were built before the fix.
     - run 23
   * - L19
     - The clock trees are built and balanced on placement estimates, which read run 20's clk_core 0.607 ns earlier than the routed extraction on average (up to 1.288 ns), so their late branches showed only after detailed routing, and the ECO's clock rounds, each with a route of its own, took about two hours of a build. The global route's estimate read the same pins 0.148 ns earlier than the route (sd 0.051 ns).
     - high
     - The ECO's clock edits also run at global route (``flow/grt_clock.tcl``), aiming 0.15 ns earlier, followed by a timing repair on the new tree: on run 20's global route clk_core 2.771 to 3.238 ns and clk_cfg 2.867 to 3.085 ns. The ECO's clock rounds stay for what the route leaves. Routed once without any ECO round, run 20's tree then came at clk_core 2.860 to 3.376 ns (skew 0.517 ns) and clk_cfg 2.860 to 3.059 ns, against run 23's 2.913 to 3.493 ns after ten rounds. On run 24b's tree, which came out at 0.429 ns of skew, the balance window now follows the clock's latest register and the repeat round's buffer stands halfway; the rounds leave 0.597 ns at global route there; its route of the rounds before those fixes read clk_core at 2.797 to 3.494 ns (skew 0.697 ns) before the ECO. With the balance rounds after the repeat and late rounds, five of them, the rounds leave run 24b's tree at 2.752 to 3.228 ns (skew 0.476 ns); routed, before any ECO round, 2.807 to 3.416 ns (skew 0.609 ns, 9 ps over): the latest branch moved 0.19 ns from the estimate and the earliest 0.02 ns, so the window at global route is still about 0.1 ns too wide for the route, and the ECO's clock rounds mend the rest.
     - runs 24g, 24c, 24b and 25b
   * - L20
     - The timing check of both corners in one session ended with a top-level ``return``, which OpenROAD ends with exit 1; the ECO's first round stopped on the narrowed revision, and rounds 1 to 7 of a build from an empty folder would have stopped the same way.
     - high
     - The joint branch ends in an else, and the narrowed revision's ECO ran on.
     - run 24n
   * - L21
     - The narrowed revision's west and east pins stay at the base's positions and now end 20 um below the upper macro row, so the band under that row's lower edges takes both the pins' nets and the macros' own. On the canonical netlist the placement and its repairs filled that band under CORR2's west end to 77 to 96% (50 um tiles), and the detailed route stalled there: 10,164 of 13,219 markers after pass 8, met1 and met2 shorts and spacing.
     - high
     - Open. A first attempt held the global placer to half density in a band 100 um deep under each upper macro (partial blockages, taken out before legalization): the band's tiles under CORR2 then held 13 to 44% against 34 to 76% after placement, but global routing overflowed by 153 (met3 139), so it was reverted. The packing came from the placer's routability mode, which raised its own target density from 0.575 to 0.659 and its timing-driven repair to 0.699 (read in run 25p's placement log; run 25n's was not kept). With that target capped at 0.62 and half density only in a corner under CORR2's west end and CORR3's east end, global routing had no overflow and 2 diodes (against 179), and the detailed route came to 3,140 markers after pass 8 (against 13,219) and kept falling (run 26n); the revision is not yet routed.
     - runs 25n, 25p and 26n
   * - L22
     - After ECO round 1's antenna step on the base (48 diodes, one of them 10 um from RES1's lower east corner), the route keeps one to three met1 and met2 shorts at that corner, inside the 0.62 um ring that the SRAMs' abstracts leave free of obstruction within their outline; run 25b's route kept one for 32 passes. Every later round's route would start from them.
     - high
     - Open. The ECO's routes now give up after 16 passes. Retries in the router's own session, with the markers' nets' wires destroyed (run 26b) and with a routing obstruction over each marker as well (run 26c), left two and three shorts there; the router did not keep out of obstructions made after its first call. An obstruction of met1 and met2 over the SRAMs' whole outlines made 242 new spacing markers against the wires along their edges. At four threads the same antenna step routed clean after pass 7, and a retry in a session of its own with met1 and met2 obstructed left only a spacing to the obstruction itself, where met1 alone left two met2 shorts beside the spot; at eight threads the same retry left three markers within 5 um of it (run 26s); that retry, twice at most and obstructing the marker's layer and the one above, is the stage's now (``flow/eco_retry.tcl``). Not seen in run 29: with the placement of commit 753a003 the ECO's routes were clean, and the same retry, now also in the detailed route stage, cleared the first route's last marker.
     - runs 25b, 26b, 26c and 26s
   * - L23
     - The lanes' first multiplier stage (the radix-8 partial-product selection, 18,150 cells, o22ai and nand2 cells on digit-select nets of 19 to 36 pins that cross the rows of partial-product cells) gathered against RES1's read face: the global route's guides covered met1 and met2 there more densely than anywhere else, and the first detailed route stalled there (426 markers after pass 15). With a partial blockage along the face alone, the same cells went to the band's east end and into the gap between RES1 and CORR3, whose mouth held the global route's densest met2 tile, and the route stalled there (63 markers after pass 26).
     - high
     - Partial placement blockages at 70% during global placement in a band 150 um deep along each residual bank's read face, across the gaps' mouths to the neighbouring macros, and over the gaps between each row's macros (``flow/gpl.tcl``): at the mouth of the gap between RES1 and CORR3 the densest met1 and met2 tiles fell from 24.8 and 18.6 guides to 19.2 and 15.7 (``make guide-coverage``), and the first detailed route came to one marker after pass 24, which the retry cleared, in 1 h 37 min at eleven threads.
     - runs 27, 28 and 29
   * - L24
     - The clock rounds at global route legalize their edits with ``legalize_changed`` (``flow/edit_procs.tcl``), which locks every placed cell and afterwards sets every locked cell to placed, the floorplan's taps with them. The repair after the rounds then legalized with the taps free: 21 of 24,506 taps moved, seven of them into another row, and sign-off found 17 cells more than 15 um from a tap.
     - high
     - ``legalize_changed`` sets back to placed only the cells that it locked itself (commit 3cd1a63): in run 30 all 24,506 taps stayed locked through the clock rounds and the ECO. The final stage also gives a row whose neighbouring taps lie more than 29 um apart a tap in the free site nearest the middle of that span (7 in run 29, none in run 30).
     - runs 29 and 30, sign-off's placement check
   * - L25
     - The global route's antenna repair puts diodes on every net that its estimate finds over the ratio with a 30% margin: 6,196 in run 29, 6,466 in the final database (16,181 um2). On the routed wires 1,102 of the 1,436 nets with diodes met the rule without any (5,063 diodes), and the diodes took the utilization to 44.47%, over the band of 42 to 44%.
     - high
     - The global route's antenna repair runs without a margin (commit 3cd1a63): 2,314 diodes at global route in run 30, and the detailed route's antenna round added 1,336 with its own 20%. Open: the detailed route's and the ECO's antenna rounds still took the base to 3,895 diodes and 44.15% (run 30f). An edit that takes out the diodes of each net that meets the rule without them and keeps the nets' wires, with each diode's li1 pin rectangle added to the wire and a locked fill cell in its site (``flow/final_diodes.tcl``, not in the flow), took out 1,623 and came to 43.94% in the final stage, but sign-off's parasitics check then found 398 nets with no or partial parasitics and its slack check 34 hold misses (run 30). Routing such nets again is no fix: a trial that did so put 402 of 1,102 nets back over the ratio (run 29b), and as an ECO round the same edit gave the round's route 23,009 markers after its first pass (run 30).
     - runs 29b, 30 and 30f, ``make measure``
   * - L26
     - The narrowed revision's worst paths cross the core twice: from the correlation input's skid buffer by the east edge, near the ``cr_`` pins, to slot pairing logic placed by the west edge and back to the skid buffer's entry select. Its global route read -10.93 ns before the stage's repair and -1.41 ns after it (runs 29n and 30n), where the base has +0.60 ns on the same paths.
     - high
     - The narrowed revision's first global route weighs the layers' resistance (``-resistance_aware``, commit f851793): -2.07 ns before the repair and -0.35 ns after it, with 1.3% less wire (run 30n2). Open: the -0.35 ns is left to the narrowed revision's ECO, which has not run.
     - runs 29n, 30n and 30n2
