Integration notes
=================

``gsic`` is delivered as a hardened block in two revisions, the base and the
narrowed one, with one netlist. This page lists what the chip top must provide
and what it receives. Ports and registers are in ``doc/interface.rst``.

Views
-----

Each revision is handed over as the GDS, the LEF abstract, Liberty timing
models at the slow, typical and fast corners, the final netlist, the SPEF of
each corner and the SDC of each mode, together with a comparison of the pin
positions against the base. The target that writes them is not built yet. The SRAM macros have a typical timing view
only, so every figure that rests on them is an estimate.

Edges and pins
--------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Neighbour
   * - west
     - ``ds_*``
     - rake, abutting
   * - east
     - ``cr_*``
     - correlation engine, across a channel
   * - north
     - ``so_*``
     - turbo decoder, abutting
   * - south
     - ``cfg_*``, ``clk_core``, ``clk_cfg``, ``rst_core_n``, ``rst_cfg_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - register bridge and clock and test control

The narrowed revision moves the north edge south. West, east and south pins
keep their exact positions, and north pins keep their order and x positions.

Clocks
------

``clk_cfg`` must be ``clk_core`` divided by two, with rising edges aligned at the
block's pins, because every path between the two clocks is timed as
synchronous. The arrival of the two clocks at the block's pins may differ by at
most 0.3 ns. The block's crossings are signed off with that skew added as
inter-clock uncertainty. In scan shift the top drives the scan clock into both
clock ports.

The insertion delay from each clock pin to the block's registers is at most
3.5 ns at the slow corner, with a skew within 0.6 ns. The port budgets are met
against the mean clock arrival at the port registers, so the top balances its
own tree against that figure.

Resets
------

``rst_core_n`` and ``rst_cfg_n`` are asserted asynchronously and released
inside the block through two-stage synchronizers. Each must be held low for at
least two cycles of its own clock. Either may be pulsed alone, and the other
domain keeps working. In shift mode the synchronizers are bypassed, so both
resets are controlled from their pins.

Power
-----

The supplies are ``VDD`` and ``VSS``. The block's supply pins are its met5
straps, which the top ties to its own met5 grid. Signals use met1 to met4
only. The block keeps its static drop within 3% on each rail from its met5
pins, with 5 mW for each SRAM macro. The top's own drop adds to that figure, so
the chip's budget must keep room for both.
