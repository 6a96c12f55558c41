First full pass
===============

Runs 11 and 12 took the full-size block from synthesis to GDS with the
project's own stages: scan stitching, the own clock tree, timing repair at the
slow and fast corners, global routing with antenna repair, detailed routing,
the ECO stage, fill and a KLayout stream. Both ran at eight threads in
``build/flow``, from the RTL of commit 8b7d45b.

Run 11: the scan order
----------------------

Global routing of run 11 (commit fb20755) ended after 30 rounds with 133,250
overflows, and the wire grew from 8.57 m to 12.44 m in the rounds::

    met1  429267  392479   91.43%   8 / 2 / 29459
    met2  428484  459664  107.28%   2 / 17 / 69755
    met3  336185  281082   83.61%   6 / 2 / 16392
    met4  250684  196633   78.44%   1 / 6 / 17644

The half-perimeters of the repaired database showed the cause. The SCD pins
added 2.40 m to the 5.83 m of the whole design, 220 um for each scan
connection. The serpentine sort in ``flow/stitch.tcl`` took x as its first key,
so every chain ran the full height of the core at each x. With the bands as
the first key (commit 244b9de) the mean step between neighbours on a chain fell
from 235.1 um to 13.8 um, and the floorplan check now fails above 40 um
(``scan_order``).

Run 12: routed
--------------

Run 12 repeated the stages from stitching with the fixed order (commit 423c234
for the flow, with ``flow/drt.tcl`` and ``flow/eco.tcl`` as changed in the
commit that adds this record). Global routing then had no overflow in its first
pass::

    met1  429055  221368   51.59%   0 / 0 / 0
    met2  428484  185883   43.38%   0 / 0 / 0
    met3  336185  133995   39.86%   0 / 0 / 0
    met4  250684   40697   16.23%   0 / 0 / 0
    Total wirelength: 5552160 um

Detailed routing was stopped after its fourth round, with 27,919 violations
by its own count and 19,404 markers in its report. The ECO stage therefore took
the routed database as it was, and fill and the KLayout stream followed. The
whole ``signoff run signoff/gsic.toml`` was started on that database and GDS.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Run 12
   * - cells after repair, taps and fill aside
     - 129,399 (taps, tree, repair buffers and 722 diodes included)
   * - standard-cell area over the free area
     - 0.795 mm2 of 1.833 mm2, 43.36% (``make measure``)
   * - clock tree, end of the tree stage (placement parasitics)
     - clk_core 2.834 to 4.956 ns, clk_cfg 3.403 to 3.657 ns with 9 delay buffers
   * - repair after the tree
     - setup WNS 0.00, 765 hold buffers, worst hold +0.08 ns (placement parasitics)
   * - global routing
     - 0 overflow, 5.55 m, WNS -1.48 ns, TNS -116.0 ns (global-route parasitics)
   * - antenna repair after global routing
     - 722 diodes, 49 nets left over by the router's own count
   * - detailed routing
     - 111,015, 85,679, 82,055 and 27,919 violations after rounds 0 to 3, 14 minutes a round; 304 nets over the antenna ratio
   * - slack on extracted parasitics
     - setup -1.773 ns at ss (415 endpoints), hold -0.069 ns at ff (6 endpoints), from sign-off
   * - insertion and skew (``make measure``)
     - clk_core 3.198 to 5.966 ns (skew 2.767), clk_cfg 3.525 to 3.808 ns (skew 0.283)

Detailed routing
~~~~~~~~~~~~~~~~

Of the markers, 9,094 shorts and 7,877 spacing faults are on met1 and most of
the rest on met2, in the middle of the channel where the solver sits (the 250 um
tile at x 1250, y 750 alone has 2,949). Global routing used met1 for 51.6% of
its tracks, because its adjustments were lowered to 0.2 on met1 and 0.1 on met2
while run 11's scan order still inflated the demand. The next pass restores
0.45 and 0.35, which leaves met1 to pin access, and completes the router's
rounds. The tool's own lines::

    [INFO DRT-0199]   Number of violations = 111015.
    [INFO DRT-0199]   Number of violations = 85679.
    [INFO DRT-0199]   Number of violations = 82055.
    [INFO DRT-0199]   Number of violations = 27919.
    violation type: Short          10000 (the report stops counting there)
    violation type: Metal Spacing   9325

Sign-off's own lines for the classes that failed by the time of this record::

    fail setup/func/ss_100C_1v60: -1.7733 ns, u_solver.u_sc_value.q[21]$_DFF_P_/Q
         to u_solver.u_solve_re.stage_sum[20]$_DFF_P_/D; 415 of 22320 endpoints miss
    fail hold/func/ff_n40C_1v95: -0.068951 ns, u_regs.committed_shift[0]$_SDFFE_PN0P_/Q
         to u_order.applied_bits[2]$_SDFFE_PN0P_/D; 6 of 22320 endpoints miss
    fail slew/func/ss_100C_1v60: 1867 pins over; worst u_order.copied$_DFF_PN0_/SCD 2.862 ns
    fail port_buffers: scan_in[1], scan_in[7]
    fail nets: 304 nets break an antenna rule, ratio up to 1026 on met3

The setup misses follow the clock tree's skew of 2.8 ns: the worst path is
launched late from a gated solver register. Slew and capacitance misses come
from nets that the router detoured around its unfinished regions. Two scan
inputs reach their first flop without a port buffer, because global placement
buffered only the ports that had loads before stitching.

Whole sign-off run
~~~~~~~~~~~~~~~~~~

``signoff run signoff/gsic.toml -j 10`` on run 12's database and GDS (folder
``build/signoff/full``) ended after 25 minutes with::

    SIGNOFF FAIL gsic (not signed off): 21 passed; failed: rtl, routing, antenna, drc,
    lvs, slack, clocks, electrical, record; not applicable: frozen, rebuilt, levels, faults
    figures: cell_area_um2=7.6536e+05 wire_length_um=4.222e+06 power_mw=93.161
    setup_slack_ns=-1.7733 hold_slack_ns=-0.068951

.. list-table::
   :header-rows: 1

   * - Result
     - Checks
   * - pass
     - lock, design, size, structure, bench, crossings, equiv, placement, coverage, grid, parasitics, corners, macros, exceptions, constrained, sdc, power, ir, gatesim, mutants
   * - fail
     - drc (m1.2 5,555, m2.2 888, m1.7 239, m3.2 132 and eight smaller rules), lvs (1,115 shorts), record (no row in ``runs/signoff.csv`` yet), antenna (304 nets), electrical (1,867 slew and 148 capacitance misses at ss, two unbuffered scan inputs), slack (setup -1.773 ns, hold -0.069 ns), clocks (clock-pin slew 629 ps at tt against 150 ps, port-register skew 0.84 ns at ss), routing (11,964 met1 shorts, 7,692 met1 spacing faults and the rest), rtl
   * - not applicable
     - frozen, rebuilt, levels, faults

The static drop read 0.04% on VDD and 0.05% on VSS with every met5 pin shape
fed, so it says little about the 3% limit until the top's real feed points are
given. The rtl check found 4,015 of 10,974 register next states, 7 outputs and
58 macro inputs differing from the RTL, with 247 RTL registers (the lanes'
``entry_tag`` arrays among them) without a partner in the netlist. The bench
passes on the RTL and gatesim on both netlists, and equiv proves the final
netlist equal to the synthesized one, so the cause lies between the RTL and
synthesis and has not been found yet. The clock-pin slew shows that leaves of
20 sinks over long spans are too weak for the 150 ps limit at tt.

Not done in this pass
~~~~~~~~~~~~~~~~~~~~~

The router's rounds were cut, and no ECO was made. ``make scan-sim`` was
not run on the final netlist in this pass. ``make xprop`` on the stitched
netlist (run 12's repaired database) fails: ``scan_out`` shows the last flop of
its chain, which has no reset, so it is unknown after reset in functional mode.
The next pass gates each ``scan_out`` with ``test_mode`` in the stitching
stage. ``make measure`` ran as a separate command. ``make signoff`` has not been run
from an empty build folder yet.
