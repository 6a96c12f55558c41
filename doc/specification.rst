Specification of gsic
=====================

``gsic`` is the uplink group-wise successive interference canceller of a pico
NodeB. It serves the sector's 16 high-rate users at SF16 after rake combining
of both antennas. For each symbol it takes one despread complex value per user,
ranks the users by received power into four groups once per slot, detects the
groups strongest first with a per-group MMSE solve, and subtracts each detected
group from the residuals of the groups not yet detected, through the zero-lag
and one-symbol-lag cross-correlations. It emits 8-bit I/Q soft symbols for the
turbo decoder. The process is sky130 (sky130hd cells and the kit's sky130 SRAM
macros), and the core clock is 79 MHz at the slow corner.

The design is one flat level with top module ``gsic``. Ports, stream formats and
registers are given in ``doc/interface.rst``. The bit-accurate reference model
is ``model/gsic_model.py``, and ``model/gsic_signal.py`` makes the random users
from which the test cases are drawn.

Signal model
------------

User k sends b_k(s) at symbol s, with its channel gain included. After
despreading, user j's output at symbol s is

   y_j(s) = sum_k R0(s)[j][k] b_k(s) + R1(s)[j][k] b_k(s-1) + conj(R1(s+1)[k][j]) b_k(s+1) + n_j(s)

R0(s) is the Hermitian zero-lag correlation of the users' codes at symbol s and
R1(s)[j][k] the correlation of user j's symbol s with user k's symbol s-1. The
users are asynchronous, so both neighbouring symbols interfere.

Processing
----------

Bursts and slots
~~~~~~~~~~~~~~~~

A slot is 4 to 160 symbols (160 in service) with its own set of state: the 16
power estimates, the noise estimate, the ranking, the noise loading of each
user, the group size, the output shift and the cancellation enable. Consecutive
slots form a burst, and a burst is processed as one wavefront, so that the lag
terms between the last symbol of one slot and the first of the next are
cancelled like any other. A burst ends after a slot with the final flag, and at
a framing error, a slot mismatch or a core reset (``doc/interface.rst``). At the
end of a burst the wavefront drains. Symbols are numbered continuously inside a
burst. Each symbol uses the set of its own slot, so that up to two sets are in
use while the wavefront crosses a slot boundary.

Ranking and noise loading
~~~~~~~~~~~~~~~~~~~~~~~~~

Users are ranked by power estimate, largest first, and equal powers by lower
user index. With a group size of G users, group g holds the users of ranks gG
to gG + G - 1, in rank order, for g = 0 to 3. Users of rank 4G and beyond are
not served: they are neither detected nor cancelled, and give no soft symbols.
The noise loading of user k is d_k = min(65535, floor(N 2^14 / max(P_k, 1)))
with the header's noise estimate N and the user's power estimate P_k.

Detection order
~~~~~~~~~~~~~~~

Group g detects symbol s in period s + g. Inside a period the groups go in order
0 to 3. Detection (g, s) therefore comes before (h, t) when (s + g, g) is
lexicographically smaller than (t + h, h).

Before group h detects symbol s, the residual of each of its users j is

   r_j(s) = y_j(s) 2^16 - sum of c x_k(t)

over every detection (k, t) already made with t in s-1, s or s+1, where x_k(t)
is the solver's value and c the coefficient below. Only detections of slots with
CANCEL_EN set are subtracted. The sum is exact and wraps modulo 2^32, so that
the order of the updates does not change the result.

.. list-table:: Coefficients
   :header-rows: 1

   * - Source
     - Coefficient
     - Name
   * - x_k(s), k in a stronger group
     - R0(s)[j][k]
     - zero-lag term
   * - x_k(s+1)
     - conj(R1(s+1)[k][j])
     - back-lag term
   * - x_k(s-1)
     - R1(s)[j][k]
     - forward-lag term

Worked through the detection order, group h at symbol s receives the terms of
every group up to h at s-1 (its own group's forward lag included), and of the
groups above h at s and s+1. A detection of group g at s owes 4 MACs to each
user of the groups above g at s-1 and s, and of groups g and above at s+1, which
gives 160, 112, 64 and 16 MACs for the four groups and 352 a symbol.

Group solve
~~~~~~~~~~~

The group's matrix A has the zero-lag correlations of its users, with the noise
loading added on the diagonal. It is factored as A = L D L^H, with one
reciprocal of each pivot D_j, and the group's residuals are then solved by
forward substitution, scaling by the reciprocals, and back substitution. The
factorization needs no residual, so it can run before the residuals are final.

Fixed-point formats
~~~~~~~~~~~~~~~~~~~

Every operation below is exact integer arithmetic, except where it rounds. Here
rnd(v, n) = floor((v + 2^(n-1)) / 2^n) for n > 0, rnd(v, 0) = v, and sat(v, b)
clamps v to a signed b-bit range. A complex product is exact, and rounding and
saturation act on its real and imaginary parts separately.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - despread value y, I and Q
     - signed 16 bit
   * - correlation words R0, R1, I and Q
     - signed 16 bit, 14 fractional bits
   * - residual r, I and Q
     - signed 32 bit, y 2^16, wraps
   * - noise loading d
     - unsigned 16 bit, 14 fractional bits
   * - pivot D
     - 1 to 2^17 - 1, 14 fractional bits
   * - reciprocal (q, lz)
     - q unsigned 16 bit, lz 0 to 16, 1/D close to q 2^(lz-18)
   * - E and L entries, I and Q
     - signed 18 bit, 14 fractional bits
   * - solver vectors v, w, u, x, I and Q
     - signed 18 bit, y 2^2
   * - soft symbol, I and Q
     - signed 8 bit, sat(rnd(x, SHIFT), 8)

Reciprocal of a pivot D: lz = 17 - bitlength(D) and Dn = D 2^lz, so that bit 16
of Dn is set. A seed T = T[bits 15:10 of Dn] comes from the 64-entry table
T[i] = (floor(2^24 / (129 + 2i)) + 1) / 2 (integer halving). One Newton step
follows: e = floor((2^33 - Dn T) / 2^16), q = min(65535, floor(T e / 2^16)).
Multiplying a value v by the reciprocal is m(v) = rnd(v q, 18 - lz).

Factorization, for j = 0 to G-1 and i > j:

   D_j = clamp(Re(A_jj) + d_j - sum_m<j rnd(Re(E_jm conj(L_jm)), 14), 1, 2^17 - 1)

   E_ij = sat(A_ij - sum_m<j rnd(E_im conj(L_jm), 14), 18)

   L_ij = sat(m_j(E_ij), 18)

Solve, from the residuals r_i of the group's users in rank order:

   v_i = sat(rnd(r_i, 14), 18)

   w_i = sat(v_i - sum_k<i rnd(L_ik w_k, 14), 18)

   u_i = sat(m_i(w_i), 18)

   x_i = sat(u_i - sum_k>i rnd(conj(L_ki) x_k, 14), 18), for i from G-1 down to 0

Each sum is exact over its rounded terms. The lanes subtract c x_k(t) with the
18-bit solver value, which is why the residual carries 2^16 on y.

Schedule
--------

Symbol period
~~~~~~~~~~~~~

A symbol period is 329 cycles of clk_core (79 MHz over 240 ksps). The wavefront
runs period by period. Period p holds the detections (0, p), (1, p-1), (2, p-2)
and (3, p-3), those whose symbols lie in the burst, in that order.

Each detection has a factorization F and a solve S. The solver has a factor
engine and a solve engine, so that F of the next group runs during S of this
group and during the lane work between them. The work of a detection (g, s) is
placed as follows.

.. list-table::
   :header-rows: 1

   * - When
     - Lane work
     - Priority
   * - at the start of F for (g, s)
     - group g at s-1 into group g at s (own forward lag), and group g-1 at s into group g at s (zero lag)
     - second
   * - after S of (g, s)
     - group g at s into group g+1 at s-1 (back lag)
     - first
   * - after S of (g, s)
     - the other terms of (g, s): back lag into groups above g+1, zero lag into groups above g+1, forward lag into groups above g at s+1
     - third

The forward-lag terms of group 0 wait until symbol s+1 has been written by the
input, since the input would overwrite them. Lane work of the third kind always
has a period of slack before its targets are solved.

S of (g, s) starts when F is done and no lane task into group g at s is
pending (the scoreboard). F of (g, s) starts when the factor engine is free,
symbol s has arrived on both inputs, its slot set is ready, and the output FIFO
has room reserved for the group's soft symbols. The last update of every
group's residuals therefore comes after its factorization has started, and
back-pressure on the output holds a group before its count starts.

Group turnaround
~~~~~~~~~~~~~~~~

The turnaround of a detection is counted from the later of the last write to
its residuals and the reservation of its output room, to the cycle in which its
last soft symbol leaves the solver. It must stay at or below 72 cycles. It is
at most F plus S, and the solver is built for F + S of at most 70 cycles. The
largest value seen is kept in the TURNAROUND register.

Cycle budget
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Cycles a period
   * - factor engine, four groups
     - at most 4 x 48
   * - critical back-lag tasks, 16 MACs on two lanes, three times
     - hidden behind the next factorization
   * - lane work, 352 complex MACs on two lanes
     - 176 (53% busy), in parallel with the solver
   * - correlation input, 196 beats
     - 196, in parallel
   * - period
     - 329

One lane carries the 352 MACs only at SF32 (352 cycles exceed 329), so
``LANES`` takes 2 or 3 for SF16.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Function
     - Clock
   * - ``gsic``
     - top, reset synchronizers and clock gates by wrapper
     - both
   * - ``gsic_ds_in``
     - despread input, framing, slot header, slot pairing with the correlation input, residual ring writes
     - clk_core
   * - ``gsic_order``
     - ranking, noise loading and configuration of each slot set, core side of the configuration handshake
     - clk_core
   * - ``gsic_corr_buf``
     - correlation input and framing, four banks, read ports for the lanes and the solver
     - clk_core
   * - ``gsic_res_buf``
     - residual banks, input writes, lane read-modify-write with hazard check, solver reads
     - clk_core
   * - ``gsic_solver``
     - matrix forming, LDL factorization, forward and back substitution
     - clk_core
   * - ``gsic_recip``
     - reciprocal of each pivot
     - clk_core
   * - ``gsic_lane``
     - complex multiply-accumulate lane, ``LANES`` instances
     - clk_core
   * - ``gsic_sched``
     - wavefront sequencer, scoreboard by group and symbol, task generation, drain, turnaround count
     - clk_core
   * - ``gsic_out_fmt``
     - rounding and saturation to 8-bit I/Q, output FIFO
     - clk_core
   * - ``gsic_regs``
     - AXI4-Lite register file, committed set
     - clk_cfg
   * - ``gsic_sram_512x32``, ``gsic_sram_256x32``, ``gsic_clock_gate``, ``gsic_reset_sync``
     - wrappers
     -

Symbol numbers
~~~~~~~~~~~~~~

Inside the core a symbol is named by a 7-bit number that counts modulo 80 and
runs on across slots and bursts. Its residual ring slot is the number modulo 16
and its correlation slot the number modulo 5, since 80 is a multiple of both.
No more than 21 symbols are ever live, so the differences of two numbers modulo
80 are unambiguous.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Content and mapping
   * - 4 correlation banks
     - ``sky130_sram_2kbyte_1rw1r_32x512_8`` (683.10 x 416.54 um)
     - word w of correlation slot c in bank w mod 4 at address 98c + floor(w/4), 490 of 512 addresses used
   * - 2 residual banks
     - ``sky130_sram_1kbyte_1rw1r_32x256_8`` (479.78 x 397.50 um)
     - I in bank 0 and Q in bank 1, user j of ring slot q at address 16q + j

Port 0 of each macro takes writes and port 1 takes reads, so loading never
blocks a read. A correlation beat writes two words to two different banks. The
macros' read data comes after the falling edge, so a read has half a cycle, and
the read capture register sits at the read pins. A read granted in one cycle
gives its data to the requester two cycles later. Reads are arbitrated each
cycle with the solver first and the lanes in index order. A residual read of a
word that a lane is updating waits until the write is done, and a lane update
waits for the input to have written its symbol, so that no word is read while
its update is in flight. The kit gives these macros a typical view only, so
their timing carries a 10% derate and every figure that rests on them is an
estimate.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Mode
   * - clk_core
     - port ``clk_core``
     - 12.66 ns
     - func
   * - clk_cfg
     - port ``clk_cfg``, clk_core/2 from the chip top, rising edges aligned
     - 25.32 ns
     - func
   * - scan_clk
     - ports ``clk_core`` and ``clk_cfg``, driven together by the top
     - 40 ns
     - shift

Paths between clk_cfg and clk_core are synchronous and timed. Signals from
clk_cfg to clk_core are levels or last one clk_cfg cycle, and the core treats
them as levels. Signals from clk_core to clk_cfg are levels.

Each reset is asserted asynchronously and released through a two-stage
synchronizer. Flops whose outputs cross to the other clock, and the registers
of their own clock that they copy, take a second reset synchronously. It is the
synchronizer's first stage sampled once more, so it falls at the first clock
edge after the reset pin and rises with the synchronizer's output. Their inputs
from flops with an asynchronous reset pass one more register. A reset assertion
therefore changes them only on a clock edge, with inputs that last changed at
an earlier edge, and the crossing stays timed. CORE_RESET is read from a flop
behind the second reset. The minimum reset length is two cycles of the
domain's own clock. What a reset of one domain alone does is
given in ``doc/interface.rst``.

.. list-table::
   :header-rows: 1

   * - Mode
     - Case analysis
   * - func
     - ``test_mode`` = 0, ``scan_en`` = 0
   * - shift
     - ``test_mode`` = 1, ``scan_en`` = 1

Every flop is scan-replaced, and eight chains are stitched by placement. Wide
register groups with one load enable are clocked through ``gsic_clock_gate``
(``sky130_fd_sc_hd__sdlclkp``), whose test enable is ``scan_en``. In shift mode
the reset synchronizers are bypassed. The macros are not in the chains. No
clock gate is clocked from another gate's output.

Scan chains
~~~~~~~~~~~

The core is cut into eight stripes of equal flop count from west to east.
Chain k (``scan_in[k]`` to ``scan_out[k]``) runs north through the west half
of stripe k and back south through its east half, in 20 um bands, so that both
of its ends lie near the scan pins on the south edge. The 48 clk_cfg flops
lie under RES0 and open the chain of their stripe, followed by one lock-up
latch (``sky130_fd_sc_hd__dlxtn_1``, enabled while clk_cfg is low) ahead of
that chain's clk_core flops. No chain ends on the first stage of a reset
synchronizer. Each ``scan_out`` is the last flop's output through an AND gate
with ``test_mode``, so that it stays low in functional mode as in the RTL, and
every ``scan_in`` and ``test_mode`` has a port buffer.
``build/flow/reports/scan_chains.txt`` lists each chain's length and its first
and last flop.

Clock trees
~~~~~~~~~~~

Each clock has its own tree, built by ``flow/clock_tree.tcl`` from its
registers up. The root is a clkinv_16 in the first row at the clock pin, so
that the port drives almost no wire, and it drives clkinv_16 top cells, each
cut at 350 fF and drawn 45% of the way from its group towards the root. Below
the top, four levels are cut by estimated load (80, 250, 200 and 200 fF from
the registers up, counting 0.2 fF for each micron of spanning tree), each
group halved along its longer side, and no cell stands on a macro. The two
lower levels are inverters (clkinv_8 leaves, clkinv_16 above them) and the two
upper ones clkbuf_16, so that the registers see the true clock. The 80 fF
leaves hold the clock-pin slew near 120 ps at tt.

A clock gate (resized to sdlclkp_4) drives only a clkinv_16 beside it, or a
clkbuf_16 that carries several, and clkinv_8 leaves among its registers below
those. It joins the free tree in place of its third or fourth level, so that
gated and free registers lie below the same number of cells, and never hangs
on an inverter level. Three balancing passes then add clkbuf_4 delay cells
ahead of early subtrees, up to 0.15 ns below the latest register. The clk_cfg
tree is built the same way and delayed by clkbuf_4 cells at its pin to within
0.3 ns of the mean latency of clk_core, because the two clocks are
synchronous. The targets are 3.5 ns of insertion at ss and 0.6 ns of skew on
each clock.

Floorplan
---------

The six macros stand in two rows of three with the logic in the channel
between them. The bottom row (CORR0, RES0, CORR1) is placed R0 and the top row
(CORR2, RES1, CORR3) MX, so that the read ports of both rows face the channel
and the write ports face the strips along the north and south edges. Every
macro has a vertical gap on both sides for its side pins and for the write nets
to the strips.

.. code-block:: text

    north: so_* pins above the gap west of RES1
    [ north strip: write ports of the top row ]
    [gap] CORR2 (MX) [gap] RES1 (MX) [gap] CORR3 (MX) [gap]
    ds_* -> input, ranking | lane 0 | solver | lane 1 | correlation writer <- cr_*
    [gap] CORR0 (R0) [gap] RES0 (R0) [gap] CORR1 (R0) [gap]
    [ south strip: write ports of the bottom row, registers, clock entry ]
    south: cfg_*, clocks, resets, test

Utilization is the standard-cell area (taps, tree and repair buffers and antenna
diodes included, fill and decap excluded) over the free area, which is the core
less the macro footprints. ``flow/floorplan.tcl`` derives the outline from the
expected final cell area at 43% and the aspect of 1.5:1, and shares the spare
width between the four gaps. The expected cell area is run 13's final cell area
less its 15,721 antenna diodes, plus the long-net buffers of trial 14w, the
SRAM input drivers and the 5,420 diodes that trial 14d2 needed at global route.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - macro area, 4 x 683.10 x 416.54 + 2 x 479.78 x 397.50 um
     - 1.520 mm2
   * - expected cell area (run 13's 0.837 mm2, less 0.039 mm2 of diodes, plus 0.018 mm2)
     - 0.816 mm2
   * - free area at 43%
     - 1.897 mm2
   * - core, 1.5:1
     - 2264.1 x 1509.6 um
   * - die, with 10.1 um and 10.9 um margins
     - 2284.4 x 1531.4 um, 3.50 mm2
   * - vertical gaps
     - 104 um
   * - channel, between the rows less two 35 um strips
     - 607 um

West and east pins lie in the part of the channel mouth that stays below the
top row after the narrowing (y from 482.4 to 965.1 um), so they keep their
positions in both revisions. North pins sit at fixed x positions over the gap
west of RES1. The clock pins sit at the foot of the gap west of RES0, one of the
two nearest the centre. The global placer is kept out of the eight gaps beside
the macros by soft blockages, so that the gaps stay free for the nets between
the strips and the channel.

Narrowed revision
-----------------

The narrowed revision serves a top whose decoder takes a strip off the block's
north side. Its north edge moves south by whole rows that hold a tenth of the
base's free area, and the top macro row moves down with it, so the channel
shrinks by the same height. ``flow/narrow/floorplan.tcl`` derives the strip
from the base's floorplan database and copies every pin from it: west, east
and south pins keep their boxes exactly, and north pins keep their x positions
and move down with the edge. The netlist is the base's after scan stitching,
so register names and scan chains are the base's. The layout may size and
buffer it, and nothing else.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - strip, a tenth of the base's 1.898 mm2 free, rounded up to rows
     - 84.32 um (31 rows of 2.72 um)
   * - core
     - 2264.1 x 1425.3 um, 1.589:1
   * - die
     - 2284.4 x 1447.0 um, 3.31 mm2
   * - utilization, band
     - 48%, 47 to 49%

Power grid
----------

The grid has met1 rails along the rows, met4 straps over the rows and never
over the macros, and met5 straps over the whole core. The met5 straps join the
macros' met4 supply pins and are the block's supply pins. Signals use met1 to
met4 only.

RTL freeze
----------

The RTL was frozen at commit 8b7d45b, after the first full pass through the
layout, and has changed since at commit fe1325f only. A change to it needs a
reason from a report, a review or a failing test, given in its commit.
