Run 19: the second ECO round with halfway buffers on long nets
================================================================

Base, run 19
------------

Run 18's first ECO round left, on the flow's check at sign-off RC, two setup
endpoints (worst -0.082 ns at ``g_lane[0].u_lane.part_q_low[19]``, launched
by ``op_c_i[6]``, an ``sdfxtp_1`` whose Q slew was 0.859 ns) and 48 slew and 2
capacitance pins. All 50 pins lie on three long nets, each carrying many
diodes:

.. list-table::
   :header-rows: 1

   * - Net
     - Driver
     - Load
     - Diodes
   * - ``u_res_buf.u_bank_i.wr_data[16]``
     - ``nand3_4`` ``_115026_``
     - an SRAM input driver
     - 11
   * - ``u_solver.u_recip.product[28]``
     - ``xor2_4`` ``_108273_``
     - ``u_recip.u_result.q[17]``
     - 10
   * - ``net6343``
     - ``buf_2`` ``place6343``
     - ``u_x.q[18]``
     - 21

Run 18's own second round (0.40 ns setup margin, 20% slew margin) changed 205
cells and ran its route past 180 minutes. The ECO stage of commit 92f628d
keeps a 0.15 ns setup margin in its later rounds, with sizing and pin swaps
only, no slew margin, and puts a ``buf_4`` halfway between the driver and
the centre of the loads of each standard-cell-driven net that the round
before left over a slew or capacitance limit, moved 2 um clear of any macro
(``flow/eco_repair.tcl``).

Run 19 is make's ECO stage from run 18's round-1 database
(``ECO_FIRST_ROUND=2``, six threads, beside the narrowed revision's detailed
route at nine threads):

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - long-net buffers
     - three ``buf_4``, at (1101.3, 445.9), (1608.4, 464.9) and
       (1044.5, 1039.1) um
   * - ``repair_design``
     - no change
   * - ``repair_timing`` (0.15 ns margin)
     - 9 cells resized (among them ``op_c_i[6]``, ``sdfxtp_1`` to
       ``sdfxtp_2``) and one pin swap; +0.115 ns on its own estimate, stopped
       by RSZ-0062 short of the margin
   * - in all
     - 12 cells, 74 nets routed again
   * - first route
     - 18.7 min: 235, 158 and 74 markers after passes 0 to 2, then none
   * - antenna check
     - 2 nets (3 pins) over the ratio; a diode round and a second route were
       running when the machine that held the run was replaced, about 50
       minutes into the stage

So the round took 12 cells against run 18's 205, and its route a tenth of
the time. No database after it was kept, and no timing was read after its
route: whether the two endpoints and the 50 pins close is not known. The
DRT-1231 retry was not needed and is still untested.

A probe on run 18's round-1 database (flow timing at sign-off RC, nothing
written back) sized ``op_c_i[6]`` to ``sdfxtp_4`` alone: the worst path went
from -0.082 to +0.472 ns. The resizer's step to ``sdfxtp_2`` is the smaller
move; the larger flop is a fix for a later round to make if the smaller one
falls short.

Narrowed revision, run 19n
--------------------------

The narrowed revision's detailed route was started again from run 18n2's
global route on commit 94f0dcb (nine threads), so that the router's markers
would be written every fourth pass. Pin access took 3.7 minutes; the run was
lost with the machine about an hour in, and no count was kept.
