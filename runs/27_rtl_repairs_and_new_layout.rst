Run 27: three RTL repairs and a new layout from an empty folder
===============================================================

Three faults in the RTL were mended at commit fe1325f, and the tests that show
the first two were added at 8f443c0 and 9eac9d4. Since the netlist changed, the
base was laid out again by ``make signoff`` from an empty build folder (run 27,
commit fe1325f, twelve threads), with the base built, checked and signed off
before the narrowed revision.

Slot set ready before its ranking
---------------------------------

A slot cut by a framing error in symbol 0 keeps no symbol, and
``gsic_sched`` releases its slot set at the end of its burst, about 500 cycles
after its header, while ``gsic_order`` may still be ranking and dividing for
it. ``gsic_order`` then set ``ready`` for that set at the end of the ranking,
although nobody owned the set any more, and cleared it only on a release. The
next header on that set found it ready, and its first symbol was factored
with the shared power and loading registers still holding powers: in the
test, user 14's first soft symbol of slot 33 read I = 25, which is 100 x
16384 / (16384 + 50000), against 89 from its own loading. ``ready`` is now
cleared when a header claims the set and set at the end of a ranking only
while the set is still owned, so that a set is ready only from its own
ranking.

The bench case ``empty_slot`` (in the framing run) sends a slot cut at symbol 0,
a final slot, and two slots whose despread values are fixed per user with R0
the identity, then the same pattern with random data and a correlation cut.
On commit a3e7aa4 it fails with 41 errors, the first being that symbol; with
either mend alone only its own test passes, and with both all pass.

Correlation start beat kept after a discard
-------------------------------------------

``gsic_corr_buf`` takes its start beat out of its port registers only in DATA,
once a bank slot is free. A discard from the despread input that came before
that sent it to SEEK with the start beat still at the head, and SEEK took it
as the start of the next slot, so the correlation input waited again at the
discarded slot's start. A slot repeated on the despread input then paired
with the discarded correlation data, and 80 soft symbols of it came out. The
same held for the correlation input's own framing error on its start beat.
The beat is now popped whenever DATA goes to SEEK before the first beat was
taken.

The bench case ``stalled_start`` runs the correlation input ahead with its
five symbol slots full when the next slot's start beat arrives, cuts the
despread header at beat 5, repeats the slot on the despread input only and
ends with a final slot. The bench checks that the stall really happened
(the correlation input holds the start beat and at most two more, with
``cr_tready`` low, when the despread input takes the faulty beat), that only
the first and last slots come out, STATUS and SLOTS. On a3e7aa4 it fails with
146 errors (the stale slot paired, SLOTS 3). The bench now also fails an
input that takes more than three beats of a slot before the other has reached
its start beat.

Reset assertion into the crossing flops
---------------------------------------

``slots_count`` and ``turnaround_max`` were cleared asynchronously, CORE_RESET
was the reset synchronizer's own output, and the crossing flops that took the
reset synchronously had the synchronizer's output, which falls without a
clock, in their D cones, together with flops of their own clock that the reset
clears at once (``cfg_awready`` and the configuration registers ahead of the
committed set, the framing state ahead of STATUS, the solver's output ahead of
the counters). A read or a COMMIT that met a reset could therefore capture a
mix of old, new and reset bits. ``gsic_reset_sync`` now also gives
``rst_cross_n``, the first stage sampled once more, which falls at the first
edge after the pin and rises with the synchronizer's output, and ``in_reset``,
a flop behind it that STATUS reads as CORE_RESET. The crossing flops, and the
registers of their own clock that they copy (``copied``, GROUP_SIZE, OUTPUT),
take ``rst_cross_n`` synchronously, and their inputs from asynchronously reset
flops pass one more register (``events``, ``retired``, ``solved``,
``commit_staged`` and the clear pulses). COMMIT, STATUS and TURNAROUND writes
reach the core one clk_cfg cycle later than before, and CONTROL reads the
staged commit as pending, so that the register port's behaviour is unchanged.

Zero-delay simulation cannot show this fault. ``make crossings``
(``scripts/crossing_resets.tcl``) lists every flop that the other clock reads
on the synthesized netlist, in functional mode, with its reset and the
asynchronously changing flops or reset ports in its D cone:

.. list-table:: Flops read by the other clock
   :header-rows: 1

   * - Flops
     - Clock
     - Reset on a3e7aa4
     - Asynchronous inputs on a3e7aa4
     - On fe1325f
   * - CORE_RESET: ``u_core_reset.stage[1]``, now ``u_core_reset.in_reset``
     - clk_core
     - asynchronous, ``rst_core_n``
     - ``stage[0]``
     - synchronous, none
   * - ``u_ds_in.status[2:0]``
     - clk_core
     - synchronous, ``stage[1]``
     - ``stage[1]``, framing state of both inputs
     - synchronous, none
   * - ``u_order.applied_bits[6:0]``
     - clk_core
     - synchronous, ``stage[1]``
     - ``stage[1]``, ``copied``
     - synchronous, none
   * - ``u_order.cfg_ack``
     - clk_core
     - synchronous, ``stage[1]``
     - ``stage[1]``
     - synchronous, none
   * - ``u_sched.slots_count[15:0]``
     - clk_core
     - asynchronous, ``core_rst_n``
     - ``slot_left``, ``x_valid``, ``x_last``, its own bits
     - synchronous, none
   * - ``u_sched.turnaround_max[7:0]``
     - clk_core
     - asynchronous, ``core_rst_n``
     - ``solve_age``, ``x_valid``, ``x_last``, its own bits
     - synchronous, none
   * - ``u_regs.cfg_req``
     - clk_cfg
     - synchronous, ``stage[1]``
     - ``stage[1]``, ``cfg_awready``
     - synchronous, none
   * - ``u_regs.committed_size[1:0]``, ``committed_shift[3:0]``, ``committed_cancel``
     - clk_cfg
     - synchronous, ``stage[1]``
     - ``stage[1]``, ``cfg_awready``, GROUP_SIZE and OUTPUT
     - synchronous, none
   * - ``u_regs.status_clear[2:0]``, ``turnaround_clear``
     - clk_cfg
     - synchronous, ``stage[1]``
     - ``stage[1]``, ``cfg_awready``
     - synchronous, none

All 48 fail on a3e7aa4's netlist and all 48 pass on fe1325f's (run 27's
synthesis); on fe1325f the synchronous reset reaches each through
``edge_stage`` of its own synchronizer. The crossing paths stay timed in
sign-off, as before. The check sees only what the netlist's structure shows:
inputs other than reset ports and asynchronously reset flops, and crossings
that a false path or clock group would hide, are not seen.

Mutants
-------

The mutation check on fe1325f drew two mutants that the bench did not kill:
the COMMIT bit of a CONTROL write stuck at 1 (``gsic_regs.sv`` line 98) and
the correlation input's rewind, when it is already past the cut, stuck off
(``gsic_corr_buf.sv`` line 200). The registers run now writes a new
configuration and then 0 to CONTROL and checks APPLIED and the next slot's
soft symbols, and the case ``correlation_ahead`` cuts two held eight-symbol
slots while the correlation input stands five symbols into them. Each mutant
fails the new checks in a scratch copy of the RTL. The mutation check on
9eac9d4 leaves only the three survivors that the README shows to be
equivalent.

The layout (run 27)
-------------------

``make signoff SIGNOFF_THREADS=12`` ran from an empty build folder in a clean
worktree of commit fe1325f from 16:50. The RTL and flow files of the later
commits 8f443c0 and 9eac9d4 are the same, so that their stages' stamps match
this run's. Stage times:

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Result
   * - synthesis, floorplan, scan, power grid
     - 1.7
     - 48 clk_cfg flops, chains of 1,370 and 1,371 flops
   * - global placement (timing driven)
     - 31
     -
   * - stitch, detailed placement
     - 0.7
     -
   * - clock trees, repair
     - 3.5
     - clk_core 2.733 to 3.069 ns and clk_cfg 2.693 to 2.970 ns on the placement estimate; setup 0.00 ns, hold +0.12 ns
   * - global route with its repair and antenna repair
     - 5.7
     - no overflow; 5,879 diodes on 1,137 nets and 373 jumpers
   * - clock rounds
     - 2.7
     - clk_core 2.704 to 3.152 ns (skew 0.447 ns), clk_cfg 2.719 to 3.021 ns, nothing to edit
   * - repair after the rounds
     - 1.7
     - 115 setup and 53 hold endpoints mended (54 hold buffers, 3 diodes); setup 0.00 ns, hold +0.10 ns on the estimate
   * - first detailed route
     - 214, stopped
     - 426 markers after pass 15, stopped in pass 16

The global route's antenna repair (``repair_antennas`` with five iterations
and a ratio margin of 30%) found 1,363 nets over the ratio, put 338 jumpers on
280 of them and then 4,116 diodes, and went on for four more iterations to
5,879 diodes in all (5,882 with the repair after the clock rounds), up to 35
on one two-pin net (``net8485``, a placement buffer into a buffer). The
narrowed revision's global routes of runs 25n and 26n had 179 and 2 diodes. A
scratch run of the stage with one iteration (run 27t, three threads, on this
run's ``6_repair.odb``) put in the same 338 jumpers and 4,116 diodes and left
96 nets over the ratio by ``check_antennas`` on the global route. The diodes
lie mostly west of RES1 (x 500 to 900 um, y 800 to 1,000 um, up to 374 in a
100 um tile). In a second scratch run up to the antenna repair (run 27t),
``check_antennas -verbose`` read ``net8485`` over the ratio on met4 alone, a
side-area ratio of 3,486 against the 2,956 that its driver's diffusion allows:

::

    Layer: met4
      Partial area ratio: 3485.58
      Required ratio: 2956.40 (Side area) (VIOLATED)

Each diode of 0.43 um2 raises the allowed side-area ratio by about 170 on
sky130's curve, so that a net 18% over the ratio needs about ten diodes to
clear the 30% margin, which accounts for the counts per net. The global
route itself is like run 20's: its layers are 50.0, 45.9, 43.4 and 25.2% used
(met1 to met4) against run 20's 50.3, 46.9, 42.8 and 25.0%. Why its antenna
repair finds so many more nets over the ratio than the earlier runs' was not
found.

Four more scratch runs of the stage (run 27t, three threads each, side by side
on this run's ``6_repair.odb``) changed only the antenna repair's options. Even
without a margin, 911 nets are over the ratio on the global route:

.. list-table::
   :header-rows: 1

   * - ``repair_antennas`` options
     - Nets over the ratio at first
     - Jumpers
     - Diodes
     - Nets over the ratio after (``check_antennas``)
   * - five iterations, margin 30% (run 27)
     - 1,363
     - 373
     - 5,879
     - 5, mended by the repair after the clock rounds
   * - one iteration, margin 30%
     - 1,363
     - 338
     - 4,116
     - 96
   * - five iterations, margin 10%
     - 1,032
     - 267
     - 2,957
     - 0
   * - five iterations, no margin
     - 911
     - 235
     - 2,270
     - 0
   * - five iterations, margin 30%, diodes only
     - 1,363
     - 0
     - 6,522
     - 0
   * - five iterations, margin 30%, jumpers only
     - 1,363
     - 339
     - 0
     - 740

The first detailed route went from 95,958 markers after pass 0 to 65,826,
63,566, 24,645, 11,755, 7,223, 5,282, 4,442, 3,455, 2,648, 1,561, 940, 676,
579, 446 and 426 after passes 1 to 15, with passes of 10 to 20 minutes from
pass 8 on while the load fell to about one core. Since it was no longer
converging (5% a pass), it was stopped 3 h 34 min in, during pass 16, and the
stage left no database. The tail lies below RES1: of the 676 markers after
pass 12, 224 are in one 50 um tile at x 1,050 um, y 1,000 um, and most of the
rest within 150 um of it (met1 shorts and spacings of nets with 2 to 33 pins,
none of them with a diode). A 70 um square round that tile holds 442 cells
with 58% of its area in cells and taps, against 43.7% over the core's free
area at global route: mostly two-input NAND, OAI22, NOR and XOR gates, many
pins to a cell, placed against RES1's pin face. The same route at eight
threads in a copy of the build folder (run 27t) gave the same marker counts
after passes 0 and 1 (95,958 and 65,826) and was stopped, so that the route's
first passes at least do not depend on the thread count.

Not run
-------

The antenna round, the ECO, the final database, the GDS, ``make checks``, the
views and the sign-off run of the base, and every stage of the narrowed
revision, did not run on the current RTL, so the crossing paths of the new
RTL have not been timed in a sign-off run and there is no verdict. The next
layout needs a placement that keeps the cells at RES1's pin face less dense
(a partial placement blockage or padding there, to be judged at global route
and on the first route's tail) and an answer to the global route's diodes.
Without a margin the repair needs 2,270 of them, and it is not known whether
the detailed route's own antenna round would then find few nets, as in the
earlier runs.

Checks run beside the layout: ``make xprop`` on run 27's synthesized netlist
(600 cycles after release, no unknown value, pass); ``make crossings`` on it
(pass, above); the unit benches of ``gsic_order``, ``gsic_regs``,
``gsic_ds_in``, the two inputs, ``gsic_corr_buf`` and ``gsic_sched`` (its four
vector sets) by hand in Verilator and Icarus, all passing on fe1325f;
``.ci/run`` on a clean clone of 9eac9d4 with an empty HOME (13 min on three
cores, pass: bench 16 of 16, coverage lines 100% and branches 98.6%, mutants
30 of 30 and 17 of 20 in control, the three known survivors).
