=======================
Zouerat-PSS interface
=======================

Zouerat-PSS sits between the sixteen fixed-function stages of one graphics
pipeline (north edge), its tile buffer (west edge), the memory system over AXI
(east edge) and the APB register bus (south edge). This document gives every
port and register and the rules a testbench needs to check the block from
outside. How the block works inside is in *Zouerat-PSS specification*.

All functional ports except ``apb_*`` are on ``core_clk``. A budget is the
delay allowed outside the block, as input and as output delay, counted from the
mean clock arrival at the port registers. Budgets bind in the func mode.


Handshakes
==========

Every valid/ready pair follows the AXI rules. The sender must not make valid
depend on ready, and once valid is high it stays high, with its data stable,
until the cycle in which valid and ready are both high (a transfer). The block
never makes its own ready depend on the valid it receives. Ready may rise and
fall at any time.

A request pulse (``stage_save_req``, ``stage_restore_req``) has no handshake.
Every cycle in which it is high counts as one request.

Cycles below are ``core_clk`` cycles. "A signal is at the pins in cycle t" means
it is sampled by the rising edge that ends cycle t, and "from cycle t" means it
is first seen by that edge.


Ports
=====

Clock, reset and test ports
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 14 14 36

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     -
     - Core clock, 0.943 ns
   * - ``core_rst_n``
     - in
     - 1
     - async
     -
     - Core reset, active low, asynchronous assertion
   * - ``pclk``
     - in
     - 1
     -
     -
     - APB clock, 5.0 ns, asynchronous to ``core_clk``
   * - ``presetn``
     - in
     - 1
     - async
     -
     - APB reset, active low, asynchronous assertion
   * - ``scan_clk``
     - in
     - 1
     -
     -
     - Scan clock, 4.0 ns, used only in the test modes
   * - ``test_mode``
     - in
     - 1
     - static
     -
     - 1 in both test modes
   * - ``scan_en``
     - in
     - 1
     - static
     -
     - 1 in shift, 0 in capture and in functional use (see `Test modes`_)
   * - ``scan_in``
     - in
     - 16
     - ``scan_clk``
     - 1.0 ns (shift)
     - Chain inputs
   * - ``scan_out``
     - out
     - 16
     - ``scan_clk``
     - 1.0 ns (shift)
     - Chain outputs, stitched by the flow (0 in the RTL)

Stage control ports
-------------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 12 38

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``stage_idle``
     - in
     - 16
     - core
     - 510 ps
     - Stage k is idle (level)
   * - ``stage_token``
     - in
     - 16
     - core
     - 510 ps
     - The boundary token has passed stage k (level)
   * - ``stage_save_req``
     - in
     - 1
     - core
     - 510 ps
     - Save request, one-cycle pulse
   * - ``stage_restore_req``
     - in
     - 1
     - core
     - 510 ps
     - Restore request, one-cycle pulse
   * - ``stage_freeze``
     - out
     - 16
     - core
     - 510 ps
     - Freeze, all 16 bits always equal
   * - ``stage_done``
     - out
     - 1
     - core
     - 510 ps
     - One-cycle pulse at the end of every accepted operation, pass or fail
   * - ``stage_error``
     - out
     - 1
     - core
     - 510 ps
     - Level, set by a failed operation (see `Stage control rules`_)

State and binning bus ports
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 12 12 36

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``state_in_valid``, ``state_in_last``
     - in
     - 1, 1
     - core
     - 380 ps
     - Save: state words into the block
   * - ``state_in_data``
     - in
     - 64
     - core
     - 380 ps
     - State word
   * - ``state_in_ready``
     - out
     - 1
     - core
     - 380 ps
     -
   * - ``state_out_valid``, ``state_out_last``
     - out
     - 1, 1
     - core
     - 380 ps
     - Restore: state words out of the block
   * - ``state_out_data``
     - out
     - 64
     - core
     - 380 ps
     - State word
   * - ``state_out_ready``
     - in
     - 1
     - core
     - 380 ps
     -
   * - ``bin_in_valid``, ``bin_in_last``
     - in
     - 1, 1
     - core
     - 380 ps
     - Save: binning entries into the block
   * - ``bin_in_data``
     - in
     - 128
     - core
     - 380 ps
     - Binning entry
   * - ``bin_in_ready``
     - out
     - 1
     - core
     - 380 ps
     -
   * - ``bin_out_valid``, ``bin_out_last``
     - out
     - 1, 1
     - core
     - 380 ps
     - Restore: binning entries out of the block
   * - ``bin_out_data``
     - out
     - 128
     - core
     - 380 ps
     - Binning entry
   * - ``bin_out_ready``
     - in
     - 1
     - core
     - 380 ps
     -

Tile-buffer ports
-----------------

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 12 12 40

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``tbuf_rd_req``
     - out
     - 1
     - core
     - 330 ps
     - Read one line
   * - ``tbuf_rd_addr``
     - out
     - 12
     - core
     - 330 ps
     - {slot[3:0], line[7:0]}
   * - ``tbuf_rd_valid``
     - in
     - 1
     - core
     - 330 ps
     - Read data valid, exactly two cycles after the request
   * - ``tbuf_rd_data``
     - in
     - 512
     - core
     - 330 ps
     - Read data
   * - ``tbuf_wr_valid``
     - out
     - 1
     - core
     - 330 ps
     - Write one line
   * - ``tbuf_wr_ready``
     - in
     - 1
     - core
     - 330 ps
     -
   * - ``tbuf_wr_addr``
     - out
     - 12
     - core
     - 330 ps
     - {slot[3:0], line[7:0]}
   * - ``tbuf_wr_data``
     - out
     - 512
     - core
     - 330 ps
     - Write data

AXI ports
---------

IDW is clog2(N), where N is ``WRITE_TRACKER_ENTRIES``. The block is built with N = 16,
so IDW is 4.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 12 12 36

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``axi_awvalid``, ``axi_awready``
     - out, in
     - 1, 1
     - core
     - 470 ps
     - AW handshake
   * - ``axi_awid``
     - out
     - IDW
     - core
     - 470 ps
     - Write tracker entry
   * - ``axi_awaddr``
     - out
     - 40
     - core
     - 470 ps
     - Burst address, 256-byte aligned
   * - ``axi_wvalid``, ``axi_wready``
     - out, in
     - 1, 1
     - core
     - 470 ps
     - W handshake
   * - ``axi_wdata``
     - out
     - 512
     - core
     - 470 ps
     - All 64 bytes valid (no strobes)
   * - ``axi_wlast``
     - out
     - 1
     - core
     - 470 ps
     - Fourth beat of a burst
   * - ``axi_bvalid``, ``axi_bready``
     - in, out
     - 1, 1
     - core
     - 470 ps
     - B handshake
   * - ``axi_bid``
     - in
     - IDW
     - core
     - 470 ps
     -
   * - ``axi_bresp``
     - in
     - 2
     - core
     - 470 ps
     - 0 OKAY, 1 EXOKAY (taken as OKAY), 2 SLVERR, 3 DECERR
   * - ``axi_arvalid``, ``axi_arready``
     - out, in
     - 1, 1
     - core
     - 470 ps
     - AR handshake
   * - ``axi_arid``
     - out
     - IDW
     - core
     - 470 ps
     - Write tracker entry
   * - ``axi_araddr``
     - out
     - 40
     - core
     - 470 ps
     - Burst address, 256-byte aligned
   * - ``axi_rvalid``, ``axi_rready``
     - in, out
     - 1, 1
     - core
     - 470 ps
     - R handshake
   * - ``axi_rid``
     - in
     - IDW
     - core
     - 470 ps
     -
   * - ``axi_rdata``
     - in
     - 512
     - core
     - 470 ps
     -
   * - ``axi_rresp``
     - in
     - 2
     - core
     - 470 ps
     - As ``axi_bresp``, for each beat
   * - ``axi_rlast``
     - in
     - 1
     - core
     - 470 ps
     - Last beat of a burst

APB ports
---------

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 12 12 30

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``pclk``
     - 2.0 ns
     - APB3 control
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - 2.0 ns
     - Byte address
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - 2.0 ns
     -
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - 2.0 ns
     -
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - 2.0 ns
     - 1, except 0 while the register file is in reset (see `Resets`_)
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - 2.0 ns
     - 1 for an unmapped address
   * - ``apb_irq``
     - out
     - 1
     - ``pclk``
     - 2.0 ns
     - Level, OR of (``IRQ_STATUS`` AND ``IRQ_ENABLE``)


Stage control rules
===================

A request is accepted when the block is idle and out of reset and exactly one of
the two request inputs is high. The block first loads its configuration from the
register file through a clock domain crossing. That takes the configuration time
L (see `Latencies and limits`_), counted from the request at the pins in cycle r
to the first cycle of a restore's freeze.

Save
  The drain point is the first cycle in which all 16 ``stage_token`` bits and
  all 16 ``stage_idle`` bits are 1 at the pins. The block looks for it only once
  the configuration has been loaded, so a drain point at the pins in cycle t
  gives ``stage_freeze`` high from cycle max(t + 2, r + L + 1). A drain point
  that was already present at the request therefore freezes in cycle r + L + 1.
  A drain point counts only if it is at the pins in cycle r + L - 1 or later,
  so one that has gone again by then is not remembered.

  From the request cycle on, the block records which tokens it has seen. A
  ``stage_token[k]`` (k from 1 to 15) that is seen before ``stage_token[k-1]``
  has been seen ends the save with TOKEN_ORDER. Tokens that rise in the same
  cycle are in order, a token already high in the request cycle counts as seen
  in that cycle, and a token that falls again after it was seen is not checked
  further. The drain point itself only needs all 32 inputs high in one cycle.

  The save ends with DRAIN_TIMEOUT when no drain point has been seen by the
  time T = ``DRAIN_TIMEOUT`` cycles have passed. A drain point at the pins in
  cycle t freezes only if t <= r + T - 1. A value of T below about L makes every
  save end with DRAIN_TIMEOUT. When an order error and the timeout or the drain
  point fall in the same decision, TOKEN_ORDER wins, and the timeout wins over
  the drain point. A save that ends before the drain point sends nothing on the
  buses, the tile buffer or AXI.

Restore
  ``stage_freeze`` is high from cycle r + L if it was not already. It then stays
  high unless the restore passes. A restore refused for its configuration
  (ENABLE is 0, or no configuration arrives) ends before that cycle and leaves
  the freeze as it was.

End
  ``stage_done`` is high for exactly one cycle at the end of every accepted
  operation, after every response the block is owed has been accepted. In that
  cycle ``stage_error`` and ``stage_freeze`` already show their values after the
  operation, so a passing restore drops the freeze in its ``stage_done`` cycle.
  That cycle comes after its last ``tbuf_wr`` line and both closing transfers
  (``state_out`` and ``bin_out``) have been accepted, with the delays given in
  `Latencies and limits`_. An operation cut off by a core reset has no
  ``stage_done`` (see `Resets`_).

``stage_error``
  Set by an operation that ends with any result other than OK, and by a core
  reset that cuts an operation off. Cleared by an operation that ends with OK,
  and by ``COMMAND.RELEASE`` while idle. ``STATUS.ERROR`` shows it.

A save never changes the freeze once it is high, so after a save the stages
stay frozen until ``COMMAND.RELEASE`` or a passing restore.


Latencies and limits
====================

Every latency and limit a testbench needs is in this table, in core cycles
unless a unit is given. Register offsets and result codes are in `Registers`_
and `Results`_. Here r is the cycle of a request at the pins, F the first cycle in
which ``stage_freeze`` is high, d the cycle of ``stage_done``, and T the value of
``DRAIN_TIMEOUT``. The configuration time L is set by the crossing to the
register file and back (three ``pclk`` edges, two ``core_clk`` edges and five
cycles of logic). With ``pclk`` at 5.0 ns it is 17 to 22 cycles, about 20 on
average, depending on the phase of the two clocks, and a few cycles more when a
synchronizer input changes right at its clock edge. A request can also find the
previous configuration handshake still in flight. That happens within about 35
cycles of the end of an operation that ended at its configuration load (a
refusal at r + L, or a save whose ``DRAIN_TIMEOUT`` is below L), and for the
first request after a core reset that cut a load off. The request then waits
for that handshake, and L is from 5 to about 35 cycles.

.. list-table::
   :header-rows: 1
   :widths: 62 38

   * - Quantity
     - Value
   * - Freeze of a restore
     - F = r + L
   * - Freeze of a save, drain point at the pins in cycle t
     - F = max(t + 2, r + L + 1)
   * - Last drain point that beats the drain timeout
     - t = r + T - 1
   * - ``stage_done`` of a save refused for ENABLE = 0 or its slot count, or of
       a restore refused for ENABLE = 0
     - d = r + L
   * - ``stage_done`` of NO_CONFIG by time-out (no answer from the register
       file)
     - d = r + 259
   * - ``stage_done`` of DRAIN_TIMEOUT
     - d = max(r + T + 2, r + L + 1)
   * - ``stage_done`` of TOKEN_ORDER, out-of-order token at the pins in cycle p
     - d = max(p + 3, r + L + 1)
   * - ``stage_done`` of a save and a restore requested in the same cycle
     - d = r + 2
   * - ``state_in_ready`` and ``bin_in_ready`` high, on a save
     - from F + 1
   * - First ``tbuf_rd_req`` of a save
     - F + 3
   * - ``tbuf_rd_valid`` and data after ``tbuf_rd_req`` in cycle c
     - exactly c + 2
   * - First AW (save) or AR (restore) at the pins
     - F + 2
   * - First W beat of a burst, after its AW is first presented in cycle a
     - a + 1 at the earliest
   * - ``stage_done`` of a save after the full header's B handshake (the engine
       waits for that response's error flag before it decides)
     - 7 cycles
   * - ``stage_done`` of a save that writes no full header, after the last
       burst retires (bursts retire in allocation order, at most one a cycle,
       so with responses in order this is the last B handshake, and with
       responses out of order it can be later)
     - 7 cycles
   * - ``stage_done`` of a restore ended by its header (BAD_HEADER, or an error
       response on the header) after the header's last R beat
     - 9 cycles
   * - ``stage_done`` of a restore after the handshake of its last ``tbuf_wr``
       line, or of the ``bin_out`` closing transfer, whichever is later
     - 6 cycles
   * - ``stage_done`` of a restore after the handshake of the ``state_out``
       closing transfer, when that is the last of the three
     - 5 cycles
   * - ``axi_rready`` low after each accepted R beat of the state section
     - the next 9 cycles (after the 16th beat it may rise earlier)
   * - First request accepted after the previous operation
     - at the pins in d - 1
   * - ``stage_freeze`` and ``stage_error`` falling after a ``COMMAND.RELEASE``
       write while idle
     - at the third ``core_clk`` rising edge after the ``pclk`` edge that
       completes the write
   * - Status registers behind the core
     - at most 16 ``pclk`` cycles (after an APB reset the first copy can be
       one taken before the reset, see `Resets`_)
   * - First APB transfer to complete after ``presetn`` rises
     - on the fourth ``pclk`` rising edge
   * - End of a core reset alone, quiet AXI port
     - at the fourth ``core_clk`` rising edge after ``core_rst_n`` rises
   * - Write tracker entries N, ID width
     - 16, 4 bits
   * - Full-rate round trip (AW handshake to B, AR handshake to the last R
       beat)
     - at most 4N - 1 = 63 cycles, and on a restore at most 249 cycles for
       any N (the two staging buffers), which binds only at N = 63 and 64
   * - Tile slot time at full rate, each direction
     - 256 cycles
   * - State words, binning entries, slots
     - 0 to 128, 0 to 256, 1 to 16
   * - Configuration time-out
     - 256 cycles in the loading phase

Full rate means ``axi_awready``, ``axi_wready``, ``axi_arready`` and
``tbuf_wr_ready`` held high and every round trip at most 4N - 1 cycles. The
testbench then measures 256 cycles a slot from slot 2 to slot 15 at the AXI
port on a save and at the ``tbuf_wr`` port on a restore. A ``tbuf_wr_ready``
stall of k cycles costs a restore k cycles, and after a stall or a late round
trip the rate is back at 256 cycles a slot as soon as the conditions hold
again. The restore figures for ``stage_done`` above hold when the header has
passed and every CRC has been checked.


State and binning buses
=======================

A section is a sequence of data transfers with ``last`` = 0, closed by one
transfer with ``last`` = 1 that carries no word. On inputs the data of the
closing transfer is ignored, and on outputs it is zero. A section with no words
is the closing transfer alone. For example, three state words go as (w0, 0),
(w1, 0), (w2, 0) and then (any, 1), and an empty section is just (any, 1).
Word i of the state section and entry j of the binning section are numbered in
transfer order.

Save
  ``state_in_ready`` and ``bin_in_ready`` rise one cycle after the freeze and
  stay high until each section's closing transfer has been accepted, so the
  stages can send a word every cycle. They are low again from the cycle after
  the closing transfer until the next save. Words past the 128th and entries
  past the 256th are accepted and dropped, and the save then ends with
  OVERFLOW. The save waits for both closing transfers without a time limit.

Restore
  ``state_out`` sends words 0 to count-1 of the image and then the closing
  transfer, once the whole state section has been read. ``bin_out`` does the
  same with the binning entries once the binning section has been read. With
  no binning entries (BB = 0) the ``bin_out`` closing transfer may come at any
  time after the header check. Both are sent even when a CRC later fails to
  match, and neither is sent when the header fails.


Tile buffer
===========

Lines are 512 bits, and bits 8b+7 to 8b are byte b of the line in the image.
Slots are numbered 0 to SLOTS-1 and lines 0 to 255.

Save reads
  The block raises ``tbuf_rd_req`` for one cycle per line, with the address in
  the same cycle, and at most one request a cycle. The tile buffer must return
  ``tbuf_rd_valid`` = 1 with the data exactly two cycles later, and
  ``tbuf_rd_valid`` = 0 in every other cycle. There is no ready on either side,
  and the block always takes the data. Each save reads every line of every slot
  exactly once, slot 0 lines 0 to 255 first, then slot 1, and so on. Slots 0
  and 1 are read in 512 back-to-back cycles, and every later slot follows the
  drain of the slot two before it.

Restore writes
  ``tbuf_wr_valid``, ``tbuf_wr_addr`` and ``tbuf_wr_data`` follow the handshake
  rules, and ``tbuf_wr_ready`` may stay low for any number of cycles. Each
  restore writes every line of every slot exactly once, in the same order as a
  save reads them. With ``tbuf_wr_ready`` high the block can write one line a
  cycle.


AXI
===

Every burst is INCR, four beats of 64 bytes (AxLEN = 3, AxSIZE = 6, AxBURST =
INCR), to a 256-byte aligned address, so no burst crosses a 4 KB boundary.
These fields are not ports. A save only writes and a restore only reads.

* The ID of a burst is its write tracker entry. IDs are used in ascending order
  modulo N and carry on from one operation to the next. They start from 0 only
  after a reset. An ID is used again only after its previous burst has been
  answered, so at most N bursts are outstanding.
* Every W beat has all 64 bytes valid, and ``axi_wlast`` is high on the fourth
  beat of each burst. W bursts follow the AW order. The first W beat of a burst
  is at the pins one cycle after its AW at the earliest, and W beats can be
  accepted before the AW handshake.
* ``axi_bready`` is always 1. ``axi_rready`` is 1 except in two cases on a
  restore. While the state section is read, the block takes one state beat at
  a time and holds ``axi_rready`` low after each one (see `Latencies and
  limits`_). In the tile section it holds ``axi_rready`` low while both
  staging buffers are taken, that is, while at least 253 lines of the next
  slot have arrived and the slot being written to the tile buffer has more
  than 3 lines left to read, or up to 3 that a ``tbuf_wr_ready`` stall can
  still hold back. Any further beat would belong to the slot after, whose buffer
  is still being read out. With ``tbuf_wr_ready`` high and responses in order
  this never happens. After a ``tbuf_wr_ready`` stall of k cycles it lasts
  about k cycles. During a long stall it ends 16 cycles after the stall has
  filled the seven lines that the block holds in flight toward the tile
  buffer, so that reads can go on. Beats of the slot after next can take the
  staging buffer's port from the reads that fill those lines, so the pause can
  go on for more than 16 cycles after ``tbuf_wr_ready`` falls.
* Responses may come in any order across IDs, and R beats of different IDs may
  interleave. Beats of one burst come in order, with ``axi_rlast`` on the
  fourth. The block does not count beats. It closes a read burst on the beat
  with ``axi_rlast``, so a missing ``axi_rlast`` stalls the restore.
* A save sends the cleared header first and sends nothing more until its
  response. It then writes the state section once all of it has been received,
  the binning section once received, and the tile slots, in address order. The
  full header goes only after every other burst has been answered without
  error.
* A restore reads the header, then the state, binning and tile sections in
  address order. It sends no AR past the header until the header has been
  checked, and during the state section it has only state bursts outstanding.
* An error response (SLVERR or DECERR, in B or in any R beat) is never retried.
  The operation goes on and ends with AXI_ERROR. The one exception is an error
  on the header read, which ends the restore at once with nothing sent to the
  stages or the tile buffer. EXOKAY counts as OKAY.
* A response for an ID that has no burst outstanding, or whose address has not
  been accepted yet, is a protocol error. So are a B during a restore and an R
  beat during a save. The response is accepted and dropped. One that reaches
  the pins from cycle F - 1 to cycle d - 5 ends the operation with AXI_ERROR,
  one before F - 1 is dropped silently, and one in the last four cycles before
  ``stage_done`` may be. Outside an operation it is dropped silently. A
  protocol error before the header has been checked ends a restore as an
  error on the header does.
* An error response on the cleared header does not stop a save. A save that
  is cut off later can therefore leave the older valid header in front of new
  data, and a restore of that image fails its CRC check.

The AXI port keeps to the protocol through a core reset. See `Resets`_.


Registers
=========

The register file is an APB slave on ``pclk`` with no wait states. It has no
``PSTRB`` or ``PPROT``, so every write is a full word. Offsets are byte
addresses and bits 1 and 0 of ``apb_paddr`` are ignored. Offsets 0x01C and
0x03C to 0xFFC are unmapped. They read 0 with ``apb_pslverr`` = 1, and a write
to them is ignored. ``apb_pslverr`` is driven only in the access phase. A write
to a read-only register is ignored without an error. Bits not listed read 0.

.. list-table::
   :header-rows: 1
   :widths: 9 17 11 13 50

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5A500100
     -
   * - 0x004
     - ``CONTROL``
     - RW
     - 0
     - [0] ENABLE
   * - 0x008
     - ``IMAGE_BASE_LO``
     - RW
     - 0
     - [31:12] image base bits 31 to 12. Bits 11 to 0 read 0.
   * - 0x00C
     - ``IMAGE_BASE_HI``
     - RW
     - 0
     - [7:0] image base bits 39 to 32
   * - 0x010
     - ``SLOT_COUNT``
     - RW
     - 1
     - [4:0] slots to save, 1 to 16
   * - 0x014
     - ``DRAIN_TIMEOUT``
     - RW
     - 0x00010000
     - [23:0] core cycles
   * - 0x018
     - ``COMMAND``
     - WO, reads 0
     -
     - [0] RELEASE, write 1 to release the freeze
   * - 0x020
     - ``STATUS``
     - RO
     - 0
     - [0] BUSY, [1] FROZEN, [2] ERROR, [3] COMMAND_PENDING, [5:4] LAST_OP,
       [11:8] RESULT
   * - 0x024
     - ``ERROR_ADDR_LO``
     - RO
     - 0
     - Failing burst address bits 31 to 0
   * - 0x028
     - ``ERROR_ADDR_HI``
     - RO
     - 0
     - [7:0] failing burst address bits 39 to 32
   * - 0x02C
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - [0] DONE, [1] ERROR, [2] REJECTED
   * - 0x030
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [2:0], one enable for each ``IRQ_STATUS`` bit
   * - 0x034
     - ``SAVE_COUNT``
     - RO
     - 0
     - [15:0] saves ended with OK, wrapping
   * - 0x038
     - ``RESTORE_COUNT``
     - RO
     - 0
     - [15:0] restores ended with OK, wrapping

Configuration
  ``CONTROL``, ``IMAGE_BASE_*``, ``SLOT_COUNT`` and ``DRAIN_TIMEOUT`` are copied
  to the core at the start of every operation and are not looked at again until
  the next one. A restore uses ``IMAGE_BASE`` and ignores ``SLOT_COUNT`` (the
  header gives it). ``SLOT_COUNT`` takes any 5-bit value, and a save with 0 or
  more than 16 ends with BAD_SLOT_COUNT. ENABLE is checked first, so a save
  with ENABLE = 0 and a bad ``SLOT_COUNT`` ends with NO_CONFIG.

Status
  ``STATUS``, ``ERROR_ADDR_*``, ``SAVE_COUNT`` and ``RESTORE_COUNT`` are copies
  of the core's status, all loaded on one ``pclk`` edge, so a read never mixes
  two copies. The counts and the event that sets ``IRQ_STATUS.DONE`` step one
  core cycle after RESULT, so a copy can show an operation's RESULT and BUSY = 0
  with the counts from before it. Software and testbenches should wait for
  DONE before they compare the counts. BUSY is 1 from the acceptance of a
  request to its ``stage_done``. FROZEN and ERROR show ``stage_freeze`` and
  ``stage_error``. LAST_OP is 0 before any operation, 1 for a save, 2 for a
  restore and 3 when a save and a restore were requested in one cycle. It
  changes when a request is accepted, so a running or cut-off operation is
  shown next to the previous RESULT.
  COMMAND_PENDING is not a copy. It is 1 from a RELEASE write until the
  crossing to the core has completed.

``ERROR_ADDR``
  Written only when an operation ends with AXI_ERROR. It then holds the address
  of the burst whose error response arrived first, or 0 when the first fault
  was a protocol error. After any other result it keeps its previous value.

Interrupts
  DONE is set when an operation ends, including the same-cycle double request
  and an operation cut off by a core reset. ERROR is set with it when the result
  is not OK. REJECTED is set when a request is ignored because an operation runs
  or the core is in reset. When several operations end between two status
  copies, ERROR follows the last result. Writing 1 clears a bit, and a bit set
  in the same ``pclk`` cycle as its clear stays set.


Results
=======

.. list-table::
   :header-rows: 1
   :widths: 7 17 11 40 25

   * - Code
     - Name
     - Operation
     - Cause
     - Freeze and image afterwards
   * - 0
     - OK
     - save
     - Every burst and the full header answered without error
     - Freeze high, valid image
   * - 0
     - OK
     - restore
     - Header valid, every CRC matched, no error response, every output
       accepted
     - Freeze low
   * - 1
     - REJECTED
     - none
     - Save and restore requested in the same cycle while idle
     - No change, no traffic
   * - 2
     - NO_CONFIG
     - both
     - ``ENABLE`` is 0, or no configuration within 256 cycles (the register
       file is in reset)
     - No change, no traffic
   * - 3
     - BAD_SLOT_COUNT
     - save
     - ``SLOT_COUNT`` is 0 or above 16
     - No change, no traffic
   * - 4
     - TOKEN_ORDER
     - save
     - A token seen out of stage order before the drain point
     - No change, no traffic
   * - 5
     - DRAIN_TIMEOUT
     - save
     - No drain point within ``DRAIN_TIMEOUT`` cycles
     - No change, no traffic
   * - 6
     - OVERFLOW
     - save
     - More than 128 state words or 256 binning entries
     - Freeze high. Every data burst written, no valid header.
   * - 7
     - AXI_ERROR
     - both
     - An error response or a protocol error
     - Freeze high. Save: no valid header, unless the fault came after the
       full header was sent, when the image is complete and valid.
   * - 8
     - BAD_HEADER
     - restore
     - Magic, version or valid word wrong, slot count not 1 to 16, state count
       above 128, entry count above 256, or word 5 not ceil(entries / 16).
       Nothing is sent to the stages or the tile buffer.
     - Freeze high
   * - 9
     - CRC_MISMATCH
     - restore
     - A section CRC differs from the header, including a nonzero binning CRC
       with BB = 0
     - Freeze high
   * - 10
     - RESET_ABORT
     - both
     - A core reset cut the operation off
     - Freeze held. Save: see `Resets`_.

When an operation has several faults, the result is the first in this order:
AXI_ERROR, BAD_HEADER, CRC_MISMATCH, OVERFLOW. Every result but OK sets
``stage_error``.


Requests that meet
==================

Save or restore request while an operation runs
  Ignored, and ``IRQ_STATUS.REJECTED`` is set. The running operation is not
  affected and there is no ``stage_done`` for the ignored request. A request
  held high for two cycles is one accepted request and one ignored one.

Save and restore request in the same cycle while idle
  Neither starts. ``stage_done`` pulses with ``stage_error`` set, RESULT is
  REJECTED and LAST_OP is 3. DONE and ERROR are set in ``IRQ_STATUS``, and
  REJECTED is not. The freeze does not change.

Request while the core is in reset
  Ignored, including while the AXI port is still finishing after the reset.
  ``IRQ_STATUS.REJECTED`` is set, unless the register file is in reset too or
  the request falls before the first status copy after an APB reset.

RELEASE while an operation runs
  No effect. The command is taken (COMMAND_PENDING clears) and dropped, and
  BUSY shows why.

RELEASE while idle
  ``stage_freeze`` and ``stage_error`` fall. There is no ``stage_done`` and no
  interrupt. A RELEASE written while another one is pending is ignored. A
  RELEASE that reaches the core while it is held in reset is carried out at
  once.

RELEASE and a stage request at about the same time
  The command reaches the core through a synchronizer, so from outside the
  order is free when the request comes within a few cycles of the write. If
  the command reaches the core before the request is accepted, or in the cycle
  it is accepted, the freeze and ``stage_error`` fall and the operation starts
  as usual (a restore raises the freeze again). If it reaches the core after
  that cycle, it is dropped as if written while busy.

Configuration write while an operation runs
  Takes effect at the next operation. A write that completes before the cycle
  of the stage request is used by that operation. A write that completes within
  four ``pclk`` cycles after the request may or may not be used by it (the order
  is free), and any later write is used from the next operation on. When the
  request waits for an earlier configuration handshake (see `Latencies and
  limits`_), that window grows to about 7 ``pclk`` cycles. The configuration
  used is never older than the request.

Register write and status copy in the same cycle
  A write-1-to-clear of an ``IRQ_STATUS`` bit in the cycle that bit is set
  leaves it set. A read in the cycle a status copy lands returns either the old
  or the new copy, never a mix.


Resets
======

Each clock domain has its own reset, asserted asynchronously and released
three clock edges after the reset input rises. The logic of a domain takes an
assertion at the second rising edge of its clock after the reset input falls,
all of it at the same edge. Every valid and ready output except the AXI ones
is forced low from the first rising edge after the reset input falls, in the
cycle in which the logic behind it sees the reset, and stays low until the
logic leaves reset. A transfer that completes at that first edge is carried
out like any other, and no port accepts a transfer while the logic behind it
is in reset. Any low pulse is stretched to at least two clock edges, and the
clock must run during a reset.

Core reset alone
  While ``core_rst_n`` is low, and afterwards until the AXI port has finished,
  the core is held in reset:

  * ``stage_freeze`` and ``stage_error`` keep their values unless a RELEASE
    reaches the core, and ``stage_done`` is 0 from the second edge.
  * ``state_in_ready``, ``bin_in_ready``, ``state_out_valid``,
    ``bin_out_valid``, ``tbuf_rd_req`` and ``tbuf_wr_valid`` are 0 from the
    first edge, and ``tbuf_rd_valid`` and its data are ignored.
  * Stage requests are ignored (see `Requests that meet`_).
  * The AXI port takes the reset at the first ``core_clk`` rising edge after
    ``core_rst_n`` falls. It keeps an AW or AR that it presented but that was
    not accepted, with its payload, until it is accepted. It sends the W beats
    that have reached its two-entry output stage by the second edge with their
    data and a zero W beat for every other beat it owes (``axi_wlast`` on each
    burst's fourth), holds ``axi_bready`` and ``axi_rready`` at 1 from the
    first edge, and drops every B and R.

  The first request accepted is one sampled by the fourth ``core_clk`` rising
  edge after ``core_rst_n`` rises or, when the AXI port is still finishing, by
  the second edge after the handshake of the last response it is owed,
  whichever is later. One sampled earlier is ignored. ``state_in_ready`` and the other stream signals follow the
  normal rules from then on, and the first burst uses ID 0.

  If an operation was running, ``stage_error`` is set at the second
  ``core_clk`` rising edge after ``core_rst_n`` falls, the freeze is held, and RESULT becomes RESET_ABORT with the DONE and
  ERROR interrupts. There is no ``stage_done`` for it. ``SAVE_COUNT``,
  ``RESTORE_COUNT``, LAST_OP and ``ERROR_ADDR`` keep their values, and BUSY is 0.
  The register file is not affected. A save cut off after its freeze leaves no
  valid header at the image base, because the cleared header went first and
  owed beats are sent as zeros. The exception is a save whose last full-header
  beats had reached the output stage, which leaves the complete image with its
  valid header. A save cut off before its freeze has written nothing. An
  operation whose ``stage_done`` rises at the first ``core_clk`` rising edge
  after ``core_rst_n`` falls is not cut off, and its result stands.

  The AXI port is exempt from the reset gating because AXI does not allow a
  valid to be withdrawn before its handshake, and the interconnect will deliver
  every response it owes whatever the core does. Finishing the bursts keeps
  the interconnect consistent and makes sure that a new operation never shares
  an ID or a W burst with an old one.

APB reset alone
  While the register file is in reset, ``apb_pready`` is 0, so no APB transfer
  completes, and ``apb_prdata`` and ``apb_pslverr`` carry no meaning. An access
  whose access phase ends at the first ``pclk`` rising edge after ``presetn``
  falls still completes there, and a write then takes effect (a RELEASE
  reaches the core). A transfer that the master keeps through the reset
  completes after it.
  ``apb_irq`` is 0 from the second ``pclk`` edge of the reset. Every register
  returns to its reset value, and ``IRQ_STATUS`` and ``IRQ_ENABLE`` are cleared.
  The status registers read their reset values until the first status copy
  after the reset. That copy can be one that the core took before the reset,
  so STATUS can show the state from before the reset (for example BUSY = 1 for
  an operation that ended during it) until the next copy, which comes within
  16 ``pclk`` cycles after ``presetn`` rises. An operation that ends during the
  reset sets DONE and ERROR with that next copy. A running operation finishes
  with the configuration it loaded at its start. An operation that is loading
  its configuration during the reset gets the configuration from before the
  reset, or ends with NO_CONFIG at any time up to r + 259 (by the time-out, or
  at once from the reset values when the register file leaves reset first). A
  pending RELEASE is either carried out once or lost.

Both resets (power-on)
  With ``core_rst_n`` and ``presetn`` both low, everything is reset, the AXI
  port included. ``stage_freeze``, ``stage_error``, the status and every count
  are 0 and the AXI port drops any burst in progress, so the interconnect must
  be reset at the same time. Hold both resets low together for at least four
  cycles of each clock. After a power-on reset the first request accepted is
  one sampled by the fourth ``core_clk`` rising edge after ``core_rst_n`` rises.
  A request accepted while ``presetn`` is still low ends with NO_CONFIG.

Spacing of single-domain resets
  Keep at least three ``core_clk`` cycles between the release of either reset
  and the assertion of the other. Two resets closer than that can act as a
  power-on, so the freeze, ``stage_error`` and the AXI port can be reset.


Test modes
==========

Both test modes have ``test_mode`` = 1 and run every flop from ``scan_clk``,
the APB flops included. ``scan_en`` = 1 selects shift and ``scan_en`` = 0
selects capture, both at 250 MHz. There are 16 chains, from ``scan_in[k]`` to
``scan_out[k]``, balanced within 5%, and every register on a scan port is in
shift group 0. In shift the four shift groups are clocked at least 200 ps
apart, group 3 last. Clock gates are open and the SRAMs are disabled during
shift. In the test modes the reset synchronizers pass ``core_rst_n`` and
``presetn`` straight through, so both must be held high during shift. The
functional ports carry no data in the test modes and are not timed there.
After the test modes, both resets must be applied before functional use.

``scan_en`` must be 0 in functional use, because it disables the SRAMs and
selects the scan input of every scan flop.

``scan_en`` may change only while ``scan_clk`` is held low for at least one
full period (4.0 ns) before and after the change. For example, after the last
shift edge ``scan_clk`` stays low for 4.0 ns, ``scan_en`` falls, ``scan_clk``
stays low for another 4.0 ns, and then the capture pulse follows. The return
to shift is the same in reverse. This rule is needed because each group root
switches its clock source with ``scan_en``, and a change while any delayed
copy of ``scan_clk`` is high gives an extra edge to that group.
