Interface of gsic
=================

The block has three AXI4-Stream ports on ``clk_core`` and one AXI4-Lite port on
``clk_cfg``. Every port is registered next to its pins. This document gives what
is seen at the ports and registers, and the outcome wherever two requests meet
on one address or resource. The processing behind the ports is in
``doc/specification.rst``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 79 MHz (12.66 ns)
   * - ``clk_cfg``
     - in
     - 1
     -
     - register clock, clk_core/2 from the chip top, rising edges aligned
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``rst_cfg_n``
     - in
     - 1
     - async
     - register port reset, active low
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan shift, 0 in functional mode
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - scan_clk
     - scan chains
   * - ``ds_tdata``
     - in
     - 32
     - clk_core
     - despread input data
   * - ``ds_tvalid``, ``ds_tready``
     - in, out
     - 1, 1
     - clk_core
     - despread handshake
   * - ``ds_tlast``
     - in
     - 1
     - clk_core
     - last beat of a header or a symbol
   * - ``ds_tuser``
     - in
     - 9
     - clk_core
     - bit 0 start of slot, bits 8:1 slot number
   * - ``cr_tdata``
     - in
     - 64
     - clk_core
     - correlation input data
   * - ``cr_tvalid``, ``cr_tready``
     - in, out
     - 1, 1
     - clk_core
     - correlation handshake
   * - ``cr_tlast``
     - in
     - 1
     - clk_core
     - last beat of a symbol
   * - ``cr_tuser``
     - in
     - 9
     - clk_core
     - bit 0 start of slot, bits 8:1 slot number
   * - ``so_tdata``
     - out
     - 16
     - clk_core
     - soft symbol, I in bits 7:0, Q in bits 15:8
   * - ``so_tvalid``, ``so_tready``
     - out, in
     - 1, 1
     - clk_core
     - soft-symbol handshake
   * - ``so_tdest``
     - out
     - 4
     - clk_core
     - user index of the soft symbol
   * - ``so_tuser``
     - out
     - 1
     - clk_core
     - the soft symbol is its user's first of a slot
   * - ``cfg_aw*``, ``cfg_w*``, ``cfg_b*``, ``cfg_ar*``, ``cfg_r*``
     - both
     -
     - clk_cfg
     - AXI4-Lite, 6-bit byte address, 32-bit data, no ``prot``

All stream handshakes follow AXI4-Stream. A beat moves in a cycle in which
``tvalid`` and ``tready`` are both high. ``so_tvalid`` and the output payload stay
stable until the beat moves.

Despread input
--------------

A slot on ``ds_`` is a header of 17 beats followed by the slot's symbols of 16
beats each. The header's first beat has ``ds_tuser[0]`` = 1 and carries the slot
number in ``ds_tuser[8:1]``. Bits 8:1 are ignored on every other beat, and bit 0
set on any other beat is an early start of slot.

.. list-table:: Header
   :header-rows: 1

   * - Beat
     - Bits
     - Content
   * - 0
     - 7:0
     - symbol count of the slot, 4 to 160
   * - 0
     - 8
     - final: the slot ends a burst, and the wavefront drains after its last symbol
   * - 0
     - 31:16
     - noise estimate N, unsigned
   * - 1 to 16
     - 15:0
     - power estimate of user (beat - 1), unsigned
   * - 16
     - ``ds_tlast`` = 1
     - end of header

Bits not named are ignored.

.. list-table:: Symbol
   :header-rows: 1

   * - Beat
     - Bits
     - Content
   * - j (0 to 15)
     - 15:0
     - despread output of user j, I, signed 16 bit
   * - j
     - 31:16
     - despread output of user j, Q, signed 16 bit
   * - 15
     - ``ds_tlast`` = 1
     - end of symbol

Correlation input
-----------------

Each symbol on ``cr_`` is 196 beats. Beat b carries word 2b in bits 31:0 and
word 2b+1 in bits 63:32, and ``cr_tlast`` is 1 on beat 195. A word holds a complex
value with the real part in bits 15:0 and the imaginary part in bits 31:16, each
signed with 14 fractional bits (Q1.14). Beat 0 of the first symbol of a slot has
``cr_tuser[0]`` = 1 and the slot number in ``cr_tuser[8:1]``.

.. list-table:: Words of symbol s
   :header-rows: 1

   * - Word
     - Content
   * - 16j - j(j-1)/2 + (k - j), for 0 <= j <= k <= 15
     - zero-lag correlation R0(s)[j][k] between user j and user k at symbol s
   * - 136 + 16j + k, for 0 <= j, k <= 15
     - one-lag correlation R1(s)[j][k] between symbol s of user j and symbol s-1 of user k

R0(s)[k][j] is the conjugate of R0(s)[j][k] and is not sent.

Slot pairing and framing
------------------------

The two inputs start each slot together. At the start of a slot each input
takes its start-of-slot beat and at most two more into its port registers, then
stops (``tready`` low) until the other has reached its own start-of-slot beat.
When both slot numbers are equal, both go on. When they differ, the input
with the older number drops its slot up to its next start-of-slot beat, and the
comparison is made again. Number a is older than b when (b - a) mod 256 lies in
1 to 127, and a difference of 128 counts the ``cr_`` slot as older. Only the
first mismatch after a complete slot sets ``SLOT_MISMATCH``. A mismatch after a
reset or after a framing error is expected and sets nothing.

A framing error is a ``tlast`` on any beat other than the last of a header or a
symbol, a missing ``tlast`` on that beat, a start-of-slot flag before the slot's
symbol count is complete, a missing start-of-slot flag where the next slot
should begin, or a symbol count outside 4 to 160 in a header. It sets
``DS_FRAME_ERR`` or ``CR_FRAME_ERR``. The slot then ends at the symbol before the
one in which the error was seen, and both inputs discard the rest of that slot
up to their next start-of-slot beats. A slot cut short in this way counts in
SLOTS once its last kept symbol has been detected by all groups, provided that at
least one of its symbols was kept. An error in a header discards the whole
slot. A start-of-slot flag that caused the error starts the next slot. Soft
symbols of discarded symbols are never produced.

When both inputs have framing errors in one slot, the slot ends where the
earlier of them in the slot would end it, and the flag of an error in the part
that this discards may or may not be set.

A burst is a run of slots processed as one wavefront, so that the lag terms
between the last symbol of a slot and the first of the next are cancelled. A
burst ends after a slot whose header has the final flag, and after the last
good symbol before a framing error, a slot mismatch or a core reset. The
wavefront then drains, and the next paired slot starts a new burst.

After a core reset both inputs drop beats until their start-of-slot beats and
then pair as above.

Soft-symbol output
------------------

Soft symbols leave in detection order, a group at a time. ``so_tdest`` names the
user and ``so_tuser`` is 1 on each user's first soft symbol of a slot. The order
of a user's own symbols is kept. Groups leave whole in detection order, and the
order of the users inside a group is free. The soft symbols of one burst all
leave before those of the next.

Back-pressure
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - ``tready`` low while
   * - ``ds_``
     - the core is in reset, the residual ring holds 16 symbols not yet retired, or the header waits for a free slot set or for pairing
   * - ``cr_``
     - the core is in reset, all five symbol slots of the correlation banks are in use, or the start beat waits for pairing
   * - ``so_`` (``so_tready`` low)
     - groups are held before their solve until the output FIFO has room for the group, so detection stops and the inputs fill and then stall

No data is lost under back-pressure on any port.

Registers
---------

Addresses are byte addresses. The two low address bits are ignored. Unmapped
addresses read 0. Writes to unmapped and read-only addresses are ignored. Every
response is OKAY. ``cfg_wstrb`` is ignored and every write is a full word. A
write needs its address and data beats, which are accepted together. A read
returns the register as it stands in the clk_cfg cycle in which its address is
accepted.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Function
   * - 0x00
     - ID
     - 31:0
     - RO
     - 0x47534943
     - block identity
   * - 0x04
     - CONTROL
     - 0
     - W1S, RO
     - 0
     - COMMIT. Writing 1 copies GROUP_SIZE and OUTPUT into the committed set and requests the core to take it. Reads 1 until the core has taken it.
   * - 0x08
     - GROUP_SIZE
     - 1:0
     - RW
     - 3
     - users per group minus one (1 to 4 users per group, 4 to 16 users served)
   * - 0x0C
     - OUTPUT
     - 3:0
     - RW
     - 0
     - SHIFT, right shift of the soft symbols before rounding to 8 bits
   * - 0x0C
     - OUTPUT
     - 8
     - RW
     - 1
     - CANCEL_EN, 1 subtracts detected groups from weaker groups' residuals
   * - 0x10
     - STATUS
     - 0
     - W1C
     - 0
     - DS_FRAME_ERR, sticky
   * - 0x10
     - STATUS
     - 1
     - W1C
     - 0
     - CR_FRAME_ERR, sticky
   * - 0x10
     - STATUS
     - 2
     - W1C
     - 0
     - SLOT_MISMATCH, sticky
   * - 0x10
     - STATUS
     - 8
     - RO
     - 
     - CORE_RESET, the core is in reset
   * - 0x14
     - TURNAROUND
     - 7:0
     - RO, write clears
     - 0
     - largest group turnaround seen, in clk_core cycles
   * - 0x18
     - SLOTS
     - 15:0
     - RO
     - 0
     - slots whose last symbol has been detected by all groups, modulo 2^16
   * - 0x1C
     - APPLIED
     - 1:0, 7:4, 8
     - RO
     - 3, 0, 1
     - the configuration that the core gives the next accepted header (group size minus one, SHIFT, CANCEL_EN)

Bits not listed read 0 and are ignored on writes.

STATUS, TURNAROUND, SLOTS and APPLIED live in the core and are reset by the
core reset. The others are reset by the register port reset.

Configuration handshake
-----------------------

Software writes GROUP_SIZE and OUTPUT, then sets COMMIT. The committed set is
copied from the registers in the clk_cfg cycle after the COMMIT write is
accepted, before a later write can change them, and is changed by nothing else
but the register port reset. The core copies the
committed set into its next-slot configuration (shown by APPLIED) and
acknowledges by a four-phase handshake, after which COMMIT reads 0. Each header
accepted after that takes the new configuration. A header is accepted when it is
paired with the correlation input, which happens after its start-of-slot beat
and before its fourth beat moves on ``ds_``. After a core reset the core
copies the committed set once, without a request.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - read and write of one register accepted in the same cycle
     - the read returns the value from before the write
   * - write of GROUP_SIZE or OUTPUT while COMMIT reads 1
     - the register changes, the committed set does not
   * - COMMIT written while COMMIT reads 1
     - ignored, the pending request completes with the committed set that it took
   * - commit during a slot
     - the running slot and any slot whose header was accepted before the acknowledgement keep their configuration
   * - header accepted in the cycle in which the core takes a commit
     - the header takes the configuration from before the commit
   * - status event and W1C of the same bit in the same cycle
     - the bit stays set
   * - header of slot N+1 while slot N drains
     - accepted once a slot set is free, which is once slot N-1 has been detected by all groups
   * - input write and lane write to one residual word
     - cannot occur. A lane never updates a symbol before the input has written it, and the input never writes a ring slot before its old symbol is retired
   * - two lane updates of one residual word
     - the second reads the word only after the first has written it

Resets
------

Each reset is asserted asynchronously and released through a two-stage
synchronizer on its own clock. It must be held low for at least two cycles of
its own clock (``rst_core_n`` 25.4 ns, ``rst_cfg_n`` 50.7 ns). No port accepts a
transfer while the logic behind it is in reset. After ``rst_core_n`` is released,
``ds_tready`` and ``cr_tready`` are still low at the first two rising edges of
``clk_core``, and the same holds for ``cfg_awready``, ``cfg_wready`` and
``cfg_arready`` at the first two rising edges of ``clk_cfg`` after ``rst_cfg_n``
is released. No transfer therefore takes place at these edges.

STATUS, TURNAROUND, SLOTS and APPLIED in the core, and the committed set on the
register port, change on a reset assertion only at the second rising edge of
their own clock after it, and so do GROUP_SIZE and OUTPUT, which the committed
set copies. A read that meets a core reset therefore returns either the value
from before the reset or the reset value. CORE_RESET reads 1 from that edge
until the first rising edge of ``clk_core`` after the core leaves reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_core_n`` alone
     - Inputs, scheduler, solver, lanes and output FIFO are cleared, and soft symbols in flight are lost. The register port keeps working. The core then takes the committed set and both inputs resynchronize at the next slot whose numbers match.
   * - ``rst_cfg_n`` alone
     - Registers and the committed set return to their reset values and a pending COMMIT request is dropped. The core keeps its applied configuration and keeps running.
   * - both, asserted at the same instant
     - As both rows above, whichever reset is released first. The committed set is back at its reset values before the core copies it, so the core takes four users a group, SHIFT 0 and CANCEL_EN 1 (APPLIED reads 0x103) unless a new set is committed before the core reset ends.

In shift mode (``test_mode`` = 1) both synchronizers are bypassed.
