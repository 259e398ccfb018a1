==============================
Zouerat-PSS integration notes
==============================

The chip has four graphics pipelines and one Zouerat-PSS beside each tile
buffer, so four identical copies of the hard block ``zouerat_pss`` are placed.
Each copy faces its tile buffer on the west edge, the memory interconnect on
the east edge and its pipeline's stages on the north edge. The APB, test and
slow clock pins are in the south-east corner. Port names, widths and rules are
in *Zouerat-PSS interface*.


Clocks
======

``core_clk`` runs at 1.06 GHz (0.943 ns) and comes from the pipeline's core
clock. Inside the block the insertion delay from the ``core_clk`` pin to every
register and macro clock pin is at most 350 ps at SS, with at most 80 ps of
skew, to match the port flops of the neighbours. The chip should balance the
``core_clk`` pin so that the block's port registers and the neighbours' port
flops see the same edge. The Liberty model carries the block's own latency for
this.

``pclk`` runs at 200 MHz and is asynchronous to ``core_clk``. Every crossing is
inside the block, so no timing relation between the two is needed. ``scan_clk``
runs at 250 MHz and is used only in the test modes, where it replaces both
functional clocks. There are no divided or generated clocks at the boundary,
and every functional port is on ``core_clk`` or ``pclk`` at its full rate.


Resets
======

``core_rst_n`` and ``presetn`` are active low, asserted asynchronously and
synchronized inside. Each clock must run while its own reset is low.

* At power-on, assert both resets together, with the memory interconnect's
  reset, for at least four cycles of each clock. Only this resets the AXI port.
* A core reset alone can be used at any time, for example to recover a save
  that waits for a section that never comes. The AXI port then finishes every
  burst it has started and takes every response it is owed before the core
  leaves reset, so the interconnect must not be reset on its own while the
  block is running.
* An APB reset alone resets the register file. A running operation finishes.

Stage requests are ignored while the core is in reset, including the time the
AXI port takes to finish after a core reset, and each one sets
``IRQ_STATUS.REJECTED``. Software that resets the core alone should check that
bit before it relies on a request made around the reset. An operation cut off by
a core reset gives no ``stage_done``. It is reported through ``STATUS`` (RESULT
RESET_ABORT) and the DONE and ERROR interrupts.


AXI
===

The block is an AXI4 master with 512-bit data and 40-bit addresses. The ID
width is clog2(``WRITE_TRACKER_ENTRIES``), 4 with the 16 entries the block is
built with. The
fields below are not ports and must be tied at the level above.

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - Signal
     - Tie to
     - Note
   * - ``AWLEN``, ``ARLEN``
     - 3
     - Every burst is four beats
   * - ``AWSIZE``, ``ARSIZE``
     - 6
     - 64 bytes a beat
   * - ``AWBURST``, ``ARBURST``
     - 1 (INCR)
     -
   * - ``WSTRB``
     - all ones (64 bits)
     - Every byte of every beat is written
   * - ``AWLOCK``, ``ARLOCK``
     - 0
     - Normal access
   * - ``AWCACHE``, ``ARCACHE``
     - 0010 recommended
     - Non-bufferable, so that a write response means the data has reached
       memory and a later restore reads it
   * - ``AWPROT``, ``ARPROT``, ``AWQOS``, ``ARQOS``, ``AWREGION``,
       ``ARREGION``
     - chip policy
     - The block does not depend on them

Every address is 256-byte aligned, and the image base is 4 KB aligned, so no
burst crosses a 4 KB boundary. The save image must be in normal memory. The
block copes with responses in any order across IDs and with interleaved read
data, and it never needs either.


Scan and test
=============

Each block has 16 chains on ``scan_in[15:0]`` and ``scan_out[15:0]``, balanced
within 5%, shifted at 250 MHz, so the chip sees 64 chains from the four
pipelines. The chip's test program shifts all four pipelines at once. Inside each
block the flops are split into four shift groups whose clocks arrive at least
200 ps apart in shift (about 530 ps apart at SS), so one block's shift current
is spread over four edges. Group k of the four blocks still switches together
if the four ``scan_clk`` branches arrive at the same time, so the chip's test
power budget must take one block's worth of flops on one edge, or the chip
must offset the four branches.

``test_mode`` is static in each mode. ``scan_en`` may change only while
``scan_clk`` is held low for at least 4.0 ns on each side of the change, which
the test program must follow. ``scan_in`` and ``scan_out`` have a budget of
1.6 ns each against ``scan_clk`` in shift, and every chain starts and ends in
group 0. Hold ``core_rst_n`` and ``presetn`` high during shift, and apply both
resets before leaving the test modes for functional use. The chain order and
the group of every flop are part of the hand-off.


Hand-off views
==============

``make views`` builds every view from the routed database and writes them to
``build/views/``; ``make signoff`` builds them from a clean checkout. Nothing
there is committed except the chain file, which ``make chains`` regenerates.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - File
     - Content
   * - ``zouerat_pss.gds``
     - Final layout
   * - ``zouerat_pss.lef``
     - Abstract with pins, blockages and the power pins on M9
   * - ``zouerat_pss_ss.lib``, ``zouerat_pss_tt.lib``, ``zouerat_pss_ff.lib``
     - Timing models of the routed block in func mode (SS 0.63 V 100 C, TT,
       FF), each written in a session with that corner alone
   * - ``zouerat_pss.v``, ``zouerat_pss.pg.v``
     - Final netlist with scan chains and clock tree, without physical-only
       cells; the second with supply connections and every cell
   * - ``zouerat_pss_ss.spef``, ``zouerat_pss_tt.spef``, ``zouerat_pss_ff.spef``
     - Extracted parasitics of the final netlist. The kit has one set of RC
       rules, so the three files are the same.
   * - ``zouerat_pss_func.sdc``, ``zouerat_pss_shift.sdc``,
       ``zouerat_pss_capture.sdc``
     - Constraints of the three modes as read by the timer, with the port
       budgets resolved against the built tree
   * - ``zouerat_pss.scan`` (also committed as ``doc/handoff/zouerat_pss.scan``)
     - Chains, their order and lockup latches, and the shift group of every
       flop
   * - ``build/ir_peak.png``, ``build/ir_shift.png`` (``make ir``)
     - IR maps of the peak and shift workloads

The Liberty models give every port's setup, hold and clock-to-output against
``core_clk`` or ``pclk``, and include the block's clock latency. They are valid
in func only. For the test modes the chip should time the netlist with its
SPEF. The macros in the block have typical-corner views only, so their derate
is in the models and every figure that rests on them is an estimate.

For the neighbours, the outside budget of each interface is what their logic
and the wire between may use, measured from the mean clock arrival at the
block's port registers: 330 ps for ``tbuf_*``, 380 ps for ``state_*`` and
``bin_*``, 470 ps for ``axi_*``, 510 ps for ``stage_*`` and 2.0 ns for
``apb_*``. The block assumes every input is driven by a ``BUFx2`` cell and that
every output drives a few fF of wire plus one flop.


Power and IR drop
=================

The block has one supply pair, VDD and VSS, with no power domains. M8 and M9
carry only power, and the chip routes no signals over the block. The bumps lie
on a 50 um pitch over the block, VDD and VSS alternating, and the feed points
on the M9 straps are placed for bumps at (25 + 50i, 25 + 50j) um from the
block's origin, VDD where i + j is even. The block must be placed on the chip's
bump grid with that offset, or its power grid rebuilt for the chip's offset.

The block's limit is a static drop of 3% per rail (21 mV at 0.7 V), at 1.25
times the peak power and in shift, measured from ideal sources at the bump feed
points on M9. The drop above those points (package, bumps and any chip-level
metal) belongs to the chip, and it adds to the block's. The chip team must
therefore keep its own drop plus the block's 21 mV within the chip's budget at
the cells, or give the block a smaller share. For the chip's analysis the
estimated power is about 60 mW at peak (75 mW at 1.25 times) and about 15 mW in
shift, of which 24.8 mW is the macros at their stated, unmeasured powers. The
hand-off IR maps give the measured figures.
