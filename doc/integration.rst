==============================
Zouerat-PSS integration notes
==============================

The chip has four graphics pipelines and one Zouerat-PSS beside each tile
buffer, so four identical copies of the hard block ``zouerat_pss`` are placed.
The block is 266.544 um wide and 192.240 um tall. Each copy faces its tile
buffer on the west edge, the memory interconnect on the east edge and its
pipeline's stages on the north edge. The APB, test and slow clock pins are in
the south-east corner. Port names, widths and rules are in *Zouerat-PSS
interface*, and the floorplan and clock tree are derived in *Zouerat-PSS
specification*.

The layout handed off is release 1.3 (commit a9da4c6, the run record
*Release 1.3*), built by one ``make signoff`` from a fresh clone into an
empty build folder; the clone moved twice during the early stages, to
commits that change only the ECO's last hold repair, the pending list and
documents. Its sign-off run ended SIGNOFF PASS (27 passed). Setup and hold meet in every mode and at
every corner, and DRC and LVS pass. The global route's overflow of 145 is
open, although detailed routing cleared it.

Release 1.3 is release 1.2's layout with three hold buffers and six nets
more: every stage database up to the ECO's reroute is identical to release
1.2's, and the last hold repair added the buffers in capture, on the inputs
of the drain monitor's timeout register. Where a figure below is named for
release 1.2, it was read on release 1.2's build and not again; the chain
file that release 1.3's build wrote is the committed one, unchanged.


Ports and budgets
=================

Every functional port is registered next to its pin. A few inputs act in the
cycle they arrive, and *Zouerat-PSS specification*, section Port budgets,
lists them. The west and east pins are on M4 and the north and south pins on
M5. Where pins are packed they sit two tracks apart (0.096 um), as on the
north and south edges and within the two runs of the east edge. The tile-buffer
pins are spread over the whole west edge instead, three or four tracks apart
(0.144 or 0.192 um).

.. list-table:: Pins by edge (LEF of release 1.2)
   :header-rows: 1
   :widths: 12 32 8 18 14 16

   * - Edge
     - Ports
     - Pins
     - Span (um)
     - Clock
     - Budget
   * - West
     - ``tbuf_*``
     - 1,052
     - y 4.1 to 188.1
     - ``core_clk``
     - 330 ps
   * - East
     - ``axi_*``
     - 1,136
     - y 2.0 to 149.2
     - ``core_clk``
     - 470 ps
   * - North
     - ``bin_*``
     - 262
     - x 80.6 to 105.6
     - ``core_clk``
     - 380 ps
   * - North
     - ``core_clk``, ``core_rst_n``
     - 2
     - x 133.3
     -
     -
   * - North
     - ``stage_*``
     - 52
     - x 135.3 to 140.2
     - ``core_clk``
     - 510 ps
   * - North
     - ``state_*``
     - 134
     - x 163.3 to 176.1
     - ``core_clk``
     - 380 ps
   * - South-east
     - ``apb_*``
     - 82
     - x 213.6 to 224.9
     - ``pclk``
     - 2.0 ns
   * - South-east
     - ``scan_in``, ``scan_out``
     - 32
     - x 213.8 to 223.9
     - see below
     - 470 ps in func, 1.0 ns in the test modes
   * - South-east
     - ``pclk``, ``presetn``, ``scan_clk``, ``test_mode``, ``scan_en``
     - 5
     - x 214.8 to 223.6
     -
     -

A budget is the delay allowed outside the block, for inputs and outputs alike
(``constraints/func.sdc``, through ``port_budget`` in
``constraints/common.sdc``). It is the maximum input or output delay, and the
minimum is 0. Both count from the mean clock arrival at the block's registers,
not from the clock pin. Once the tree is built, the SDC refers every budget to
the register whose arrival is nearest that mean (``at_mean_arrival`` writes it
as ``-reference_pin``). The means below are on extracted parasitics, each
register taken midway between its early and late arrival and the macros left
out. They are the means that the sign-off run's clocks item reports for each
mode and corner. Averaging the register arrivals that the run's STA session
of each mode and corner wrote gives the same values, for example 202.4 ps for
``core_clk`` at FF.

.. list-table:: Mean clock arrival at the registers (release 1.3, sign-off clocks item)
   :header-rows: 1
   :widths: 22 18 20 20 20

   * - Clock
     - Mode
     - SS
     - TT
     - FF
   * - ``core_clk``
     - func
     - 302 ps
     - 237 ps
     - 202 ps
   * - ``pclk``
     - func
     - 251 ps
     - 204 ps
     - 179 ps
   * - ``scan_clk_g0``
     - shift
     - 449 ps
     - 341 ps
     - 282 ps
   * - ``scan_clk``
     - capture
     - 449 ps
     - 340 ps
     - 280 ps

The sign-off window for the port registers is 47.15 ps (5% of the period)
around that mean. The 3,004 port registers of ``core_clk`` lie within 34.5 ps
of it at SS, 28.5 ps at TT and 25.1 ps at FF. The farthest at every corner
is ``u_tile_stager.g_slice[1].skid_head[0]``, which arrives early (267.2 ps
at SS against the mean of 301.7 ps). The 149 port registers of ``pclk`` lie
within 4.7 ps at every corner. For example, ``tbuf_rd_data`` launched by the
tile buffer may reach the pins up to 330 ps after the clock edge reaches the
block's port registers, which at SS is 302 ps after the edge at the
``core_clk`` pin. An output such as ``tbuf_wr_data`` leaves the tile buffer
the same 330 ps for its wire and setup before the next edge at the block's
port registers. Because the minimum delay is 0, an input must hold its value
until that edge, and an output does not change before it.

The constraints assume that every input is driven by a ``BUFx2`` cell and that
every output drives 4 fF. ``core_rst_n`` and ``presetn`` reach only the reset
synchronizers, so in func they are bounded to one core period and have no hold
check.


Clocks
======

``core_clk`` runs at 1.06 GHz (0.943 ns) and enters at the north center. A
port buffer at the pin drives one wire to the four shift-group roots at the
middle of the block, and each root has its own tree. The specification asks
for at most 350 ps of insertion delay at SS to every flop and macro clock pin,
with at most 80 ps of skew, to match the port flops of the neighbours. The
ECO of release 1.3 trims the tree's latency on extracted parasitics and then
advances the launch clock of 632 registers and gates (useful skew), as
described in *Zouerat-PSS specification*, sections Latency trim on extracted
parasitics and Launch clock advance. Its reroute keeps the changed clock nets
on the clock layers, M4 to M7. On extracted parasitics the tree measures
347.2 ps at most at SS (mean 325.3 ps) and 250.2 ps at FF, with 59.5 ps and
60.0 ps of skew, so both targets are met. In release 1.1, before both steps,
it measured 374.1 ps at SS and missed the insertion target by 24.1 ps. The chip should balance the ``core_clk`` pin so
that the neighbours' port flops see the edge when the block's port registers
do, which is the mean arrival in the table above. The Liberty models carry
the block's own latency for this.

``pclk`` runs at 200 MHz and is asynchronous to ``core_clk``. Every crossing
is inside the block, so the chip needs no timing relation between the two.
``scan_clk`` runs at 250 MHz and is used only in the test modes, where it
replaces both functional clocks. There are no divided or generated clocks at
the boundary, and every functional port is on ``core_clk`` or ``pclk`` at its
full rate. The generated clocks ``scan_clk_g0`` to ``scan_clk_g3`` exist only
inside the shift constraints.

The root and APB clock muxes are AO22 cells and are not glitch-free.
``test_mode`` must therefore change only while ``core_clk``, ``pclk`` and
``scan_clk`` are all low.


Resets
======

``core_rst_n`` and ``presetn`` are active low, asserted asynchronously and
synchronized inside by two flops and a clocked copy, so the logic takes an
assertion at the second clock edge and a release at the third. Each clock must
run while its own reset is low.

Power-on
  Assert both resets together, with the memory interconnect's reset, for at
  least four cycles of each clock. Only this resets the AXI port, the freeze
  and ``stage_error``. The first request accepted is one sampled by the fourth
  ``core_clk`` rising edge after ``core_rst_n`` rises.

Core reset alone
  It can be used at any time, for example to recover a save that waits for a
  section that never comes. An operation that is cut off gives no
  ``stage_done``. It sets ``stage_error``, leaves the freeze as it was, and is
  reported through ``STATUS`` (RESULT RESET_ABORT) and the DONE and ERROR
  interrupts. The AXI port finishes every burst it has started, sending zero
  beats, and takes every response it is owed before the core leaves reset. The
  interconnect must therefore not be reset on its own while the block is
  running. Stage requests are ignored while the core is in reset, including the
  time the AXI port takes to finish, and each one sets ``IRQ_STATUS.REJECTED``.
  Software that resets the core alone should check that bit before it relies
  on a request made around the reset.

APB reset alone
  It returns the register file to its defaults. A running operation finishes
  with the configuration it loaded at its start.

Spacing
  Keep at least three ``core_clk`` cycles between the release of either reset
  and the assertion of the other. Two resets closer than that can act as a
  power-on, so the freeze, ``stage_error`` and the AXI port can be reset.

In the test modes the synchronizers pass both resets straight through, and the
tester drives them with a budget of 1.0 ns against ``scan_clk``.


AXI
===

The block is an AXI4 master with 512-bit data and 40-bit addresses. The ID
width is clog2(``WRITE_TRACKER_ENTRIES``), 4 with the 16 entries the block is
built with. The fields below are not ports and must be tied at the level
above.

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
data, and it never needs either. The interconnect must accept ``axi_rready``
low on a restore, in the state section and, after a tile-buffer stall, in the
tile section (*Zouerat-PSS interface*, section AXI).


Scan and test
=============

Both test modes have ``test_mode`` = 1 and clock every flop from
``scan_clk``, the APB flops included. ``scan_en`` = 1 selects shift and
``scan_en`` = 0 selects capture, both at 250 MHz (4.0 ns). Clock gates are
open and the SRAMs are disabled during shift. The test program must follow
these rules:

* ``test_mode`` is static within a mode.
* ``scan_en`` is 0 in func, because it disables the SRAMs and selects the scan
  input of every scan flop.
* ``scan_en`` changes only while ``scan_clk`` is held low for at least one
  full period (4.0 ns) before and after the change. Each group root switches
  between its tap of the shift line and the undelayed scan clock with
  ``scan_en``, and a change while a tap is still high gives that group an
  extra edge. In release 1.2 the clock report puts the fall of tap 3 at
  3,590 ps after ``scan_clk`` at SS, so the rule leaves 410 ps.
* ``core_rst_n`` and ``presetn`` are held high during shift.
* Both resets are applied as at power-on before the block is used in func
  again.

Chains
------

There are 16 chains, from ``scan_in[k]`` to ``scan_out[k]``. They hold
19,833 scan flops between them, each chain has three lockup latches, and the
lengths are balanced to 0.3%. A full load takes 1,242 shift cycles, about
5.0 us.

.. list-table:: Chain lengths (``zouerat_pss.scan`` of release 1.2)
   :header-rows: 1
   :widths: 40 20 40

   * - Chains
     - Flops
     - ``scan_out``
   * - 0, 4, 8
     - 1,238
     - true
   * - 1, 11, 12, 14
     - 1,239
     - inverted
   * - 2, 3, 5, 6, 9, 10, 13
     - 1,240
     - true
   * - 7
     - 1,241
     - inverted
   * - 15
     - 1,242
     - true

Each chain takes an equal share of every group and runs through them in
rising order. It starts at ``scan_in`` with its group 0 share less four flops,
passes a lockup latch into group 1, one into group 2 and one into group 3, and
ends in a tail of the four remaining group 0 flops at ``scan_out``. Each latch
is on the clock of the group it follows. The registers at both ends are
therefore in group 0, and the crossing from group 3 into the tail goes from
the latest clock to the earliest.

In shift the scan ports are timed against ``scan_clk_g0``, the clock at the
output of group 0's root (``constraints/test_ports.sdc``, set up by
``constraints/shift.sdc``). Their input and output delays are 1.0 ns at most
and 0 at least, counted from group 0's mean arrival. The tester therefore
changes ``scan_in`` between the edge at group 0 and 1.0 ns after it, and
``scan_out`` is stable from 1.0 ns before the next such edge until that edge.
At SS the edge reaches group 0 452 ps after the ``scan_clk`` pin. In capture
the same 1.0 ns counts from the mean arrival of ``scan_clk``, and in func the
scan ports have 470 ps against ``core_clk`` like the other core ports.

In func, ``scan_out`` only follows the last register of its chain, and the
top level must not read it. No chain starts or ends on one of the 232
registers of the APB clock, so every ``scan_in`` and ``scan_out`` meets a
register on ``core_clk`` in that mode. The stitching takes the first flop and
the four tail flops of every chain from group 0 registers off the APB clock,
and the chain checks fail a chain that starts or ends on one.

Shift groups
------------

The flops are split into four shift groups, each clocked through its own root.
In shift root k takes tap k of one shared line of 27 ``HB4xp67`` cells, nine
cells a step, so tap 0 is ``scan_clk`` at the root buffer and tap 3 the end of
the line. The groups' clock paths share the line up to the earlier tap.

.. list-table:: Shift groups (chain file and clock report of release 1.2, arrivals on extracted parasitics with derates)
   :header-rows: 1
   :widths: 8 26 18 18 30

   * - Group
     - Root
     - Tap
     - Flops
     - Arrivals in shift, SS / FF
   * - 0
     - ``u_clk_group0``, ``u_apb_clock_mux``
     - 0 (root buffer)
     - 4,198 (21.2%)
     - 387 to 502 / 247 to 323 ps
   * - 1
     - ``u_clk_group1``
     - 1 (cell 9)
     - 5,573 (28.1%)
     - 1,204 to 1,464 / 638 to 788 ps
   * - 2
     - ``u_clk_group2``
     - 2 (cell 18)
     - 4,786 (24.1%)
     - 2,004 to 2,406 / 1,012 to 1,229 ps
   * - 3
     - ``u_clk_group3``
     - 3 (cell 27)
     - 5,276 (26.6%)
     - 2,818 to 3,337 / 1,407 to 1,669 ps

The stagger is there for the peak current of shift. The test program shifts
all four pipelines at once, half the flops toggle on every shift edge, and the
package cannot take that current on coincident edges. With the stagger one
block draws its shift current on four edges, no group holding more than 28.1%
of the flops. Group k of the four blocks still switches together if the four
``scan_clk`` branches arrive at the same time, which puts up to 4 x 5,573 =
22,292 flops, about 1.1 blocks' worth, on one edge. The chip's test power
budget must take that, or the chip must offset the four branches.

Falling edges also switch the clock tree. In release 1.3 at SS with the
derates, group 2's fall lands on group 0's next rise (4,358 to 4,779 ps
against 4,399 to 4,534 ps after the ``scan_clk`` edge), and group 3's fall on
group 1's next rise (5,325 to 5,878 against 5,181 to 5,450 ps). At FF every
fall is at least 412 ps from every rise. The 200 ps target applies to the
rising arrivals of adjacent groups, and the falls are reported but not judged.

The earliest arrival of each group must be at least 200 ps after the latest of
the one before, at SS and at FF, judged with the SDC's 5% derates and with
the late minus early arrival at the shared tap credited (CRPR). In release
1.2 the clock report read 329.3, 300.9 and 318.3 ps at FF and 726.2, 703.1
and 717.2 ps at SS on extracted parasitics. Without the credit the FF figures
are 315.5, 224.3 and 177.9 ps, and without derates 364.5, 315.0 and
310.5 ps.

In the sign-off run hold in shift meets at both corners, by at least 26.8 ps
at SS and 3.1 ps at FF. The removal check of ``core_rst_n`` at its two
synchronizer flops meets at SS by 63.8 ps, and the test program holds that
reset high during shift anyway.

The sign-off STA sessions of shift give hold from the three lockup latches
into the first flop of groups 1, 2 and 3 of +1.06, +1.27 and +1.51 ns at SS
and +1.53, +1.62 and +1.68 ns at FF. The crossing from group 3 into the tail
has +0.69 ns of setup at SS and +1.16 ns of hold at FF. The
scan shift simulation (``scripts/scan_shift.sh``) passes through every chain
with the line's cells at 97 ps rising and 137 ps falling, and at 44 and
51 ps, with ``scan_en`` changing exactly one period after the last fall of
``scan_clk``. The slow fall puts tap 3 at 3,699 ps, 105 ps later than the
layout of release 1.1, so the bench checks the ``scan_en`` rule with 301 ps
of margin, less than the block had there. The bench gives the rest of the
tree no delay.


Power and IR drop
=================

The block has one supply pair, VDD and VSS, and no power domains. Its supply
pins are the M9 straps of its grid, 21 of VDD and 21 of VSS, each 1.6 um wide
and as tall as the core, with a VDD and VSS pair every 12.5 um. M8 and M9
carry only power, and the LEF obstructs M1 to M9 over the whole block, so
the chip routes no signals across it. Note that the M9 obstruction also covers
the supply pins.

The grid is fed from bumps on a 50 um pitch, VDD and VSS alternating. The
flow assumes bumps at (25 + 50i, 25 + 50j) um from the block's origin, VDD
where i + j is even, which gives ten bumps of each net over the block. Each
bump has a 16 um pad on M9 that covers two straps of its net, and it is
modelled as 20 ideal sources along those straps. ``scripts/bump_sources.tcl``
writes these points into the ``[power]`` table of
``signoff/zouerat_pss.toml``. The block must be placed on the chip's bump grid
with that offset, or its grid and sources rebuilt for the chip's offset.

The limit is a static drop of 3% per rail at SS, 0.63 V, which is 18.9 mV. It
must hold at 1.25 times the peak power and in shift, measured from the bump
feed points on M9.

.. list-table:: Static IR drop (estimates)
   :header-rows: 1
   :widths: 34 30 18 18

   * - Case
     - Power analysed
     - VDD
     - VSS
   * - Peak, 1.25 x the save burst (``make ir-peak``), release 1.3
     - 100.21 mW, of which SRAMs 31.00 mW
     - 11.67 mV (1.85%)
     - 10.76 mV (1.71%)
   * - Shift (``make ir-shift``), release 1.3
     - 46.12 mW, of which SRAMs 24.80 mW
     - 7.66 mV (1.22%)
     - 6.48 mV (1.03%)
   * - Save burst without the factor (sign-off IR check)
     - 113 mW, as the command counts it
     - 12.4 mV (1.97%)
     - 14.4 mV (2.28%)

For the peak case ``scripts/ir_map.tcl`` takes each cell's power from the
sign-off power check, over the steady save burst of the workload run at SS
(986.8 to 4,125.2 ns of the run), and gives the SRAMs their stated powers of
2.5 mW per 256x128, 2.0 mW per 64x256 and 0.8 mW for the 128x64 macro (24.8 mW
in all). Both are then scaled by 1.25. For shift it takes OpenSTA's power on
the SS parasitics with every flop and latch output making 0.5 transitions a
4.0 ns cycle, and adds the stated SRAM power even though the SRAMs are
disabled in shift. Release 1.0 missed the peak limit on VDD (28.40 mV,
4.51%) on one row, the one just under
the lower binning SRAM's keep-out (y = 94.23 um, x = 38 to 59 um), whose rail
the core straps did not reach. Since release 1.1 the core grid stops 0.81 um
from the SRAMs instead of 1.08 um, so the straps reach that rail, and the
sign-off check passes. Release 1.0's database with only this grid change read
1.64% on VDD and 1.75% on VSS in the peak case. Release 1.2's own peak map
reads 1.85% and 1.71%, worst at (67.6, 123.9) um on VDD, the same spot as the
sign-off check's worst VDD drop.

On average a VDD bump carries 100.11 mW / 0.63 V / 10 = 15.9 mA at the
analysed peak and 7.3 mA in shift. The drop above the feed points
(package, bumps and any chip-level metal) belongs to the chip and adds to the
block's. The block's own limit is 3%, so the chip must give the block that
share and keep its own drop within the rest of its budget at the cells. The
hand-off IR maps show where the drop lies.


Typical-only SRAM models
========================

The three SRAM macros (``fakeram_256x128``, ``fakeram7_64x256`` and
``fakeram7_128x64``) have a typical-corner Liberty view only. The flow uses
that view at SS, TT and FF, with their cell delays derated by 10% each way
(``constraints/common.sdc``). Every figure that rests on it is an estimate:

* slack on every path from or into a macro, and so every slack figure of the
  block where such a path is the worst,
* the clock arrival at the 11 macro clock pins, which counts in the insertion
  delay and skew,
* every power and IR figure above, since the SRAM powers are stated and not
  measured.

The port arcs of the Liberty models start or end at registers next to the
pins, so they pass through no macro. The macros have no layout, so their cells
are empty in the GDS and the block's DRC and LVS do not cover them. The chip
must merge SRAM layouts that match these abstracts before its own checks.


Hand-off views
==============

``make views`` builds every view from the routed database
``build/finish.odb`` into ``build/views/``, and ``make signoff`` builds them
from a clean checkout. Each corner and each mode is written in an OpenROAD
session of its own, because with several corners loaded the fast model would
take the slow clock-to-output. The ECO stage is in the chain of release 1.3,
so its views come from the database after the ECO's clock trim, launch clock
advance, repairs on extracted parasitics, reroute and last hold repair. Of these files only the
chain file (``doc/handoff/zouerat_pss.scan``) and the IR pictures are
committed. Both are release 1.3's,
``doc/images/ir_peak_release_1_3.png`` and
``doc/images/ir_shift_release_1_3.png``.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - File
     - How it is made
     - Content
   * - ``zouerat_pss.gds``
     - ``make gds``, KLayout's ``def2stream.py`` on ``build/finish.def`` with
       the kit's cell GDS, then copied
     - Final layout, macro cells empty
   * - ``zouerat_pss.lef``
     - ``flow/views.tcl`` (``VIEW=abstract``), ``write_abstract_lef
       -bloat_occupied_layers``
     - Outline, signal pins on M4 and M5, supply pins on M9, obstructions
       over the whole block
   * - ``zouerat_pss.v``
     - same session, ``write_verilog`` without tap, fill and decap cells
     - Final netlist with scan chains and clock tree
   * - ``zouerat_pss.pg.v``
     - same session, ``write_verilog -include_pwr_gnd``
     - Every cell with its supply connections, for LVS
   * - ``zouerat_pss_ss.spef``, ``_tt``, ``_ff``
     - ``VIEW=SS``, ``TT`` or ``FF``, ``extract_parasitics`` with the kit's
       rules
     - Parasitics of the final netlist. The kit has one set of RC rules, so
       the three files are the same.
   * - ``zouerat_pss_ss.lib``, ``_tt``, ``_ff``
     - same sessions, ``write_timing_model`` on the func constraints and the
       corner's SPEF
     - Port timing in func, with the block's clock latency
   * - ``zouerat_pss_func.sdc``, ``_shift``, ``_capture``
     - ``VIEW=func``, ``shift`` or ``capture``, the mode's constraints on the
       SS SPEF with the tree built, then ``write_sdc``
     - Constraints as read by the timer, with every sourced file resolved and
       the budgets referred to their registers
   * - ``zouerat_pss.scan``
     - ``make chains``, ``scripts/write_chains.tcl`` on ``build/finish.odb``,
       then copied
     - Chains, lockup latches and the shift group of every flop
   * - ``build/ir_peak.png``, ``build/ir_shift.png``
     - ``make ir-peak`` and ``make ir-shift`` (``scripts/ir_map.tcl``,
       ``scripts/ir_image.py``)
     - IR maps of the peak and shift cases

The Liberty models give every port's setup, hold and clock-to-output against
``core_clk`` or ``pclk``. They are valid in func only, so the chip must time
the test modes with the netlist, its SPEF and the shift and capture SDC.
``write_timing_model`` adds the input ports' driving cell to every arc, that of
the clock port included, which would hide hold at the top (about 25 ps in the
third routing attempt), so the models are written without port drivers. Note
that they describe a block that misses its own hold timing at FF. The SS
session reads a worst setup slack of 1.9 ps and a worst hold slack of 8.6 ps,
and the FF session a worst hold slack of -2.1 ps.

The SDC views refer the port budgets to registers inside the block (for
``core_clk`` in func, ``u_stream_engine.g_w_lane[1].skid_data_q[60]$_DFF_P_``),
so they apply only to an analysis that reads this netlist.

Chain file
----------

``scripts/write_chains.tcl`` traces every chain in the layout from
``scan_in`` through the SI pins, buffers, inverters and the lockup latches to
``scan_out``, and follows each flop's clock back through the tree, the clock
gates and the shift line to find its shift group. It writes no file unless
every chain ends at its own ``scan_out`` without a fork, every scan flop is in
exactly one chain, each chain has one scan enable port without inversion and
one shift clock port, every chain runs ``0 L 1 L 2 L 3 0`` with each latch on
the group it follows, and no chain starts or ends on an APB register. The file begins like this::

    # Generated by scripts/write_chains.tcl from build/finish.odb
    # Design zouerat_pss. Flops are listed from scan_in as position, shift group and instance.

    group 0 flops 4198 share 21.2% root u_apb_clock_mux u_clk_group0
    group 1 flops 5573 share 28.1% root u_clk_group1
    group 2 flops 4786 share 24.1% root u_clk_group2
    group 3 flops 5276 share 26.6% root u_clk_group3

    chain 0
      scan_in scan_in[0]
      scan_out scan_out[0]
      length 1238
      scan_enable scan_en active_high
      shift_clock scan_clk
      inversions 1238 scan_out_true
      groups 0 L 1 L 2 L 3 0
      lockup_latch scan_lockup_0_0 group 0
      lockup_latch scan_lockup_0_1 group 1
      lockup_latch scan_lockup_0_2 group 2
      flop 0 0 u_drain_monitor.restore_count_q[15]$_SDFFE_PP0P_
      flop 1 0 u_apb_regs.status_event_seq[2]$_SDFFE_PN0P_

Lines starting with ``#`` are comments. Every field is separated by single
spaces.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Line
     - Meaning
   * - ``group G flops N share P% root ROOTS``
     - One line for each shift group, before the chains: its flop count, its
       share of all scan flops, and the root instances whose clocks reach it
   * - ``chain K``
     - Starts the record of chain K, 0 to 15. The lines below it are indented
       by two spaces.
   * - ``scan_in PORT``, ``scan_out PORT``
     - The chain's ports
   * - ``length N``
     - Number of scan flops, without the lockup latches
   * - ``scan_enable PORT active_high``
     - The port that selects shift
   * - ``shift_clock PORT``
     - The port every flop of the chain is clocked from in shift
   * - ``inversions N scan_out_inverted`` or ``scan_out_true``
     - Inverting elements from ``scan_in`` to ``scan_out``. Every scan flop
       counts one, because the kit's scan flops have only a QN output, and so
       does every inverter. In this file N equals the length of every chain,
       so the flop at position p holds the bit shifted in at ``scan_in``
       inverted p times.
   * - ``groups S ...``
     - The shift groups in chain order, ``L`` marking a lockup latch
   * - ``lockup_latch NAME group G``
     - One line for each latch in chain order, with the group of its clock,
       which is the group it follows
   * - ``flop P G NAME``
     - Position P from ``scan_in`` (0 is next to ``scan_in``, so the flop at
       position length - 1 is the first to appear at ``scan_out`` on
       unload), shift group G and the instance name in the final netlist,
       written without the Verilog escape


Views read back
===============

A view counts as read back once a tool has read the file as written and used
it. Where the repository shows that, the table names the reader.
``make check-views`` (``scripts/check_views.tcl``) runs in every sign-off run
and also checks that every view is there and not empty. Its results below
are those of release 1.1, where it ran 52 checks on the views and all passed.
On release 1.3 it ran the same 52 checks and all passed (the run record
*Release 1.3*); the instance count below is release 1.1's.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - View
     - Read back
   * - ``zouerat_pss.gds``
     - The sign-off DRC and LVS of release 1.3, both passed, on
       ``build/zouerat_pss.gds``, of which the view is a copy.
       ``make check-views`` reads the view in KLayout for its top cell, its
       extent and its cells (the three SRAM cells empty).
   * - ``zouerat_pss.lef``
     - ``make check-views``, read in OpenROAD with the kit's technology LEF
       (class, outline, 2,757 signal pins on the edge, obstructions on M1 to
       M7, 21 supply shapes of each net on M9), and as the macro of each
       Liberty check below
   * - ``zouerat_pss.v``
     - ``make check-views``, linked in OpenROAD with the kit and SRAM
       libraries (85,156 instances), then timed at SS with the SS SPEF and
       the func SDC
   * - ``zouerat_pss.pg.v``
     - not yet (checked for presence only)
   * - ``zouerat_pss_ss.spef``, ``_tt``, ``_ff``
     - ``scripts/clock_report.tcl`` (``CLOCK_SPEF=build/views`` in
       ``scripts/signoff.sh``) at all three corners, ``make ir-shift`` for
       SS (in release 1.2 as well), and ``make check-views`` for SS, which
       found every loaded net annotated
   * - ``zouerat_pss_ss.lib``, ``_tt``, ``_ff``
     - ``make check-views``, one corner a session, each linked as the only
       instance of a small top. Port names and directions match the
       abstract, and the clock-to-output of both clocks falls from SS to FF.
   * - ``zouerat_pss_func.sdc``
     - ``make check-views``, read with the netlist and the SS SPEF, with
       every endpoint constrained and no unclocked register
   * - ``zouerat_pss_shift.sdc``, ``_capture``
     - not yet (checked for presence only)
   * - ``zouerat_pss.scan``
     - ``make check-views``, which found 16 chains of 1,238 to 1,242 flops
       and as many flops as the netlist has scan flops (19,833)
   * - ``build/ir_peak.png``, ``build/ir_shift.png``
     - not yet

``make scan-shift`` traces the chains again from the database with
``scripts/write_scan_netlist.tcl``, not from the chain file. In release 1.2
it found the same 16 chain lengths, 1,238 to 1,242 flops, and the same group
order, with every one of the 19,833 scan flops in exactly one chain.
