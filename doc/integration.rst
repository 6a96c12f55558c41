Integration notes
=================

``gsic`` is delivered as a hardened block in two revisions with one netlist.
The base fills the planned outline. The narrowed revision is the same netlist
in an outline whose north edge lies 84.32 um further south, for a top whose
decoder needs that strip. Ports and registers are in ``doc/interface.rst``.

Views
-----

``make views`` writes the views of a revision into its build folder
(``build/flow/views`` for the base, ``BUILD=build/narrow`` for the narrowed
revision). The views of one revision serve only that revision, since the two
differ in outline, macro places and routing.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - layout
     - ``gsic.gds``
     - the final GDS, SRAM macros as references to the kit's cells
   * - abstract
     - ``gsic.lef``
     - outline, signal pins, ``VDD`` and ``VSS`` on the met5 straps, obstructions over the whole block on met1 to met4
   * - timing
     - ``gsic_slow.lib``, ``gsic_typical.lib``, ``gsic_fast.lib``
     - functional mode at ss 100C 1.60 V, tt 25C 1.80 V and ff -40C 1.95 V, each written with only its own corner loaded
   * - netlist
     - ``gsic.v``, ``gsic_pg.v``
     - without taps, fill and decap, and with every cell and the supplies
   * - parasitics
     - ``gsic_slow.spef``, ``gsic_typical.spef``, ``gsic_fast.spef``
     - the kit's maximum, nominal and minimum RC rules
   * - constraints
     - ``gsic_func.sdc``, ``gsic_shift.sdc``
     - each mode as the timer read it

The timing views carry no derate and no clock uncertainty, so the top applies
its own. They are written without a driving cell on the clock ports and with
unloaded outputs, because the timer would otherwise count the clock driver
into every arc and the output load twice. ``make compare-views`` checks each
view against the block's flat timing at its corner, on port setup, hold and
clock-to-output and on clock insertion, within 15 ps.

Every figure that rests on the SRAM macros is an estimate, because the kit
gives them a typical timing view only. The block's sign-off derates that view
by 10% at every corner, and the views include the macros at their typical
delays.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Revision
     - Die
     - Core
   * - base
     - 2284.36 x 1531.36 um
     - 10.12, 10.88 to 2274.24, 1520.48 um
   * - narrowed
     - 2284.36 x 1447.04 um
     - 10.12, 10.88 to 2274.24, 1436.16 um

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Neighbour
   * - west
     - ``ds_*``, met3
     - rake, abutting
   * - east
     - ``cr_*``, met3
     - correlation engine, across a channel
   * - north
     - ``so_*``, met2
     - turbo decoder, abutting
   * - south
     - ``cfg_*``, ``clk_core``, ``clk_cfg``, ``rst_core_n``, ``rst_cfg_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``, met2
     - register bridge and clock and test control

West, east and south pins are at the same place, layer and shape in both
revisions. North pins keep their order and x positions and move down with the
edge. ``doc/pins.rst`` lists every pin of both revisions, the met5 supply
straps included. It is written by ``scripts/compare_pins.py`` (``make
compare-pins``), which fails on any pin that moved where it must not. The
committed table comes from the power-grid databases of runs 15 and 15n, since
no stage after the power grid moves a pin. The narrowed revision has three
``VDD`` and four ``VSS`` straps fewer, those that lay over the strip.

Clocks
------

``clk_cfg`` must be ``clk_core`` divided by two, with rising edges aligned at the
block's pins, because every path between the two clocks is timed as
synchronous. The arrival of the two clocks at the block's pins may differ by at
most 0.3 ns. The block's crossings are signed off with that skew added as
inter-clock uncertainty. In scan shift the top drives the scan clock into both
clock ports.

The insertion delay from each clock pin to the block's registers is at most
3.5 ns at the slow corner, with a skew within 0.6 ns, and the top balances its
own tree against it. The measured figures are in the README. They are
arrivals at the registers' and macros' clock pins with the functional SDC's
buf_4 driving the clock port, on the routed wires at sign-off's maximum RC.
On run 29's final database, clk_cfg arrives at 2.677 to 3.022 ns (skew 0.345
ns) and clk_core at 2.763 to 3.238 ns (skew 0.475 ns), within both targets.
The timing views give the clock tree paths that the top sees, without
the port's driving cell (``min_clock_tree_path`` and
``max_clock_tree_path``): clk_core 2.399 and 2.852 ns, clk_cfg 2.500 and
2.829 ns at ss (run 29). They lie below the measured arrivals, since the
views carry neither the SDC's late derate of 1.05 nor the port's driving
cell (about 0.25 ns, run 15e); the rest of the gap on clk_core's latest path
was not traced.

Port budgets
------------

Inputs and outputs are timed against the mean clock arrival at the port
registers. The budget is the part of the period that the top may use outside
the block, at every corner.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Input delay, most
     - Output delay, most
   * - ``ds_*``
     - ``clk_core``
     - 5.1 ns
     - 5.1 ns (``ds_tready``)
   * - ``cr_*``
     - ``clk_core``
     - 5.7 ns
     - 5.7 ns (``cr_tready``)
   * - ``so_*``
     - ``clk_core``
     - 5.1 ns (``so_tready``)
     - 5.1 ns
   * - ``cfg_*``
     - ``clk_cfg``
     - 13.9 ns
     - 13.9 ns
   * - ``rst_core_n``, test pins, ``scan_out``
     - ``clk_core``
     - 6.963 ns
     - 6.963 ns
   * - ``rst_cfg_n``
     - ``clk_cfg``
     - 13.926 ns
     -

The least delay is 0 ns on every port. Inputs are driven by a
``sky130_fd_sc_hd__buf_4`` and outputs load 20 fF in the block's sign-off.

Resets
------

``rst_core_n`` and ``rst_cfg_n`` are asserted asynchronously and released
inside the block through two-stage synchronizers. Each must be held low for at
least two cycles of its own clock (25.4 ns and 50.7 ns). Either may be pulsed
alone, and the other domain keeps working. After a release the ready outputs
of that domain stay low for two more rising edges of its clock. In shift mode
the synchronizers are bypassed, so both resets are controlled from their pins.

Scan
----

The block has eight scan chains of 1,370 or 1,371 flops each, from ``scan_in[i]`` to
``scan_out[i]``, shifted on both clock ports with ``test_mode`` and ``scan_en``
at 1. Chain 5 holds the 48 flops of ``clk_cfg`` ahead of its ``clk_core`` flops,
with a lock-up latch (``scan_lockup_*``) between the two, so the top may skew
the two clock ports in shift by up to half a period. ``scan_out`` is low in
functional mode. The two revisions have the same chains in the same order.

Power
-----

The supplies are ``VDD`` and ``VSS``. The block's supply pins are its met5
straps, 1.6 um wide at a pitch of 27.2 um across the whole core, which the top
ties to its own met5 grid strap for strap. Signals use met1 to met4 only. The
block keeps its static drop within 3% on each rail from its met5 pins, with
5 mW for each SRAM macro. The top's own drop adds to the block's, so the chip's
budget must hold both.
