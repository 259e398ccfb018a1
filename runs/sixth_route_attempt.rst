==========================
Sixth attempt at routing
==========================

A build of the flow with the straightened clock tree (commit b0d78f8) on the
placement of commit 2baea33. Synthesis, scan, the floorplan and placement
were built from an empty folder at commit 2baea33, 12 threads, and their
databases are the same bytes as the fifth attempt's (``place.odb`` of 46.5 MB
in both); the tree stage onwards ran at commit b0d78f8. The global route
overflowed past the flow's limit and the stage stopped. Detailed routing was
then run on the saved global route, outside the chain, to see whether it
converges.

Placement
=========

Placement closed setup to +9.7 ps at SS at placement parasitics (worst hold
-4.5 ps before the tree), 28,216 um2 of cells, 57% utilization.

Tree stage
==========

The tree build, balance and repair took 15 minutes (12 threads)::

    latency balance: target 306.3 ps at SS, leaves' latest sinks 211.8 to 306.3 ps, delays at 441 nodes
    latency balance: target 306.3 ps at SS, leaves' latest sinks 280.7 to 303.3 ps, delays at 0 nodes
    latency balance: target 297.3 ps at SS, leaves' latest sinks 276.8 to 297.3 ps, delays at 0 nodes
    APB scan clock delay: 91.8 ps (group 0 tree 224.3 ps, APB tree 172.5 ps below the mode muxes)

The test-signal repair buffered 491 nets with 1,124 buffers. Setup repair
found 1,518 endpoints and ended at -59.3 ps with 4 left, all clock-gate
enables (``bin_in_last`` into the binning input gate). Hold repair at both
corners then inserted 3,450 buffers, and the stage ended at::

    wns max -74.0
    worst slack max -74.0
    worst slack min 7.9

The worst setup paths after hold repair run from inputs: ``axi_bid[2]`` to
``u_stream_engine.w_grant_q`` carries three hold buffers (88 ps) ahead of
twelve levels of logic, against its 470 ps input budget. The shift hold
repair added 237 buffers at FF and 93 at SS, capture 8.

Global route
============

::

    M2              891715        401951           45.08%             4 /  1 / 214
    M3             1253916        804616           64.17%             0 /  6 / 141
    M4              965581        423297           43.84%             5 /  0 / 394
    M5             1084754        602385           55.53%             0 /  5 / 142
    M6              832259        360232           43.28%             8 /  1 / 599
    M7              842042        229810           27.29%             0 /  3 / 102
    Total          5870267       2822291           48.08%            17 / 16 / 1592
    global route: 1160 congested gcells
    Error: global_route.tcl, 35 global route left 1160 congested gcells

Overflow by 20 um bin (lower-left corner, um) from the congestion report:

.. list-table::
   :header-rows: 1

   * - bin x, y
     - congested gcells
     - overflow
   * - 20, 80
     - 141
     - 302
   * - 0, 80
     - 180
     - 254
   * - 20, 100
     - 137
     - 197
   * - 60, 100
     - 114
     - 158
   * - 40, 100
     - 95
     - 106
   * - 0, 60
     - 68
     - 75

The third attempt's 306 overflow lay in the same bins (146 at 20, 80), and
the fourth attempt's 3,543 too (693 at 0, 80). Hold buffers are not the new
part: 3,788 in all, 1,619 of them in the bins at x = 0 to 20 um between
y = 80 and 140 um, against 1,502 there on the third attempt. 571 endpoints
behind them are ``u_tile_stager.fill_data`` registers, which take the
tile-buffer read data from the ports with a minimum input delay of 0 ps.

The floorplan boxes the west end in: the 1,052 tile-buffer pins stood at the
least spacing between y = 50.9 and 151.8 um, slice 0's A macro stands from
x = 17.3 um below y = 86.2 um and the binning macros from x = 32.4 um above
y = 96.5 um, so the pins' nets meet in the 10 um channel between them and on
M6 over the macros. Commit 03cb4cc spreads the tile-buffer pins over the whole
west edge (y = 4.1 to 188.1 um, 3 tracks apart), in place_pins' order.

Detailed route
==============

Detailed routing ran on the saved global route (``groute_overflow.odb``, the
same flow files, 12 threads, beside other runs for its last half hour). It
converged to one violation and held it to its last pass (1 h 58 min)::

    violations by pass: 43807 7184 5265 342 130 81 81 54 54 49 33 29 28 28 5 5 3 4 3 3 3 2 ... 1

    violation type: Metal Spacing
            srcs: inst:u_bin_packer.u_lines_low.u_macro net:u_bin_packer.high_rd\[0\]
            bbox = (65.6140, 143.2800) - (65.6500, 143.3280) on Layer M4

The third attempt's detailed route started from 42,332 violations and
reached none in 82 minutes, so the five times larger global-route overflow
did not make detailed routing much harder; the flow's stop at 1,000
congested gcells is stricter than routing needs. The one violation lies at
the corner where the two binning SRAMs abut (no gap since the fourth
attempt's floorplan): ``high_rd[0]`` leaves the upper SRAM's lowest pin
beside the lower SRAM's M4 obstruction.

On the extracted parasitics of the finished layout, the flow's own report at
SS reads::

    tns max -1481.9
    wns max -98.5
    worst slack min -12.9

against -150.6 ps and -93.2 ns of TNS on the third attempt. The worst paths
start at one register (``_104815_``) whose fanout reaches
``u_stream_engine.check_expect_q`` through a BUFx12f that drives 18 loads
over a long wire (184.8 ps on that stage), and at ``axi_bid[2]``, whose input
paths carry three hold buffers each (-72.7 ps).

The routed layout, M1 to M7 (``make layout-image``):

.. image:: ../doc/images/layout_sixth.png

The IR maps on this layout read 1.73% (VDD) and 1.72% (VSS) at 1.25 times
the save burst, with the sign-off power table of this layout, and 1.38% and
1.14% in scan shift (``doc/images/ir_peak_sixth.png``,
``doc/images/ir_shift_sixth.png``). The grid with the M5 straps offset by
1.7 um is in both.

Sign-off items
==============

The items were run in groups, each ``signoff run --only`` with its own
output folder, beside each other, so there is no whole run and no verdict
line. Bench, coverage and mutants ran on the same RTL in a group of their
own earlier.

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - placement, grid, drc, lvs, macros, power, ir, size, design, structure, equiv, gatesim, rtl, bench, coverage, mutants
     - pass (drc on 108 of 540 windows, as the command draws them)
   * - crossings
     - 11 of 12 first; chain 14 ends on ``u_apb_regs.image_base_q[32]``, which drives ``scan_out[14]`` from ``pclk`` in func. With the entry for it, 13 of 13
   * - routing
     - 4 of 5; the M4 spacing violation at the binning SRAMs
   * - goals
     - stops in a partial run (it needs a whole run's figures)
   * - slack, clocks, electrical, corners, parasitics, sdc, constrained, exceptions
     - not finished when this record was written (over 75 minutes in)

From the command's STA reports of that run, the worst slacks were::

    func SS setup -0.0985   func FF hold -0.0135
    shift FF hold -0.0225   shift SS hold -0.0060   capture FF hold -0.0074

and 945 pins were over the 320 ps slew limit at SS in func (198 SI pins of
chain links, 182 flop outputs). The project's own checks on the same
database: floorplan, utilization (59.10% final), SLVT share (3.9%), IR
peak and shift, the scan shift simulation through every chain (1,247 s)
and the views' read-back (52 of 52) pass; the clock report
fails on clock-pin slew (124.6 ps at TT) and on shift spacing at FF with
derates (194.5 / 166.5 / 127.3 ps), with insertion 338.1 ps and skew
62.6 ps at SS passing.

ECO trial 3
===========

On the third attempt's routed database (commit 30d3136), the ECO stage was
tried with global routing started only after the repair, for the changed
nets alone (their driver pin taken off and put back, so that incremental
routing would count them as changed). The repair repeated trial 2's (1,558
buffers in 799 nets for slew, 790 cells resized for setup to -1.7 ps, 146
hold buffers), and 4,188 nets changed. Incremental global routing then routed
no net at all::

    [INFO GRT-0018] Total wirelength: 0 um
    [INFO GRT-0014] Routed nets: 0

so the changed nets kept their old guides or had none. Detailed routing kept
the wires in place, with no violation at 10% and 20% of its first pass, and
then read::

    Completing 30% with 2348803 violations.
    elapsed time = 00:12:12, memory = 26790.16 (MB).

It was stopped there. The change was not kept (commit 37c8d1f).

A detailed route of the third attempt's routed database with no change at
all, for comparison, kept the wires (no violation at 10% and 20%) and then
stopped with::

    [ERROR DRT-1231] Pin u_tile_stager.g_slice\[2\].g_skid\[4\].entry_word\[7\]$_DFF_P_/SE does not have access point

on a net that nothing had changed. So detailed routing does keep the wires of
a routed database read from disk; what an ECO needs is global routes for the
changed nets and a way past pins that lose their access points beside the
wires in place. Neither is solved yet, and the ECO stays out of the chain.

Spread pins and delay cells, to global route
============================================

A second build (4 threads) took the floorplan of commit 03cb4cc, with the
tile-buffer pins spread over the west edge, and from detailed placement on
the hold repair of commit 8cc80de, which may use the HB delay cells; the
other stages are those of the first build. It was judged at global route and
not routed further.

Placement closed to +9.5 ps (28,208 um2, 57%). The tree's latest sink before
balancing read 324.2 ps at SS, against 306.3 ps with the packed pins, because
the west-strip registers now spread along the whole edge; after the balance
the leaves' latest sinks were 298.4 to 318.2 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - packed pins, BUFx2 hold chains
     - spread pins, HB delay cells
   * - hold buffers, tree stage (func, both corners)
     - 3,450
     - 1,405
   * - hold buffers, shift FF / shift SS / capture
     - 237 / 93 / 8
     - 232 / 24 / 2
   * - setup after the tree stage's hold repair
     - -74.0 ps
     - -149.1 ps, TNS -3.82 ns
   * - global route overflow
     - 1,592 in 1,160 gcells
     - 224 in 179 gcells
   * - largest overflow, 20 um bin
     - 302 at x, y = 20, 80 um
     - 60 at x, y = 160, 160 um (beside the state SRAM)
   * - setup / hold at global-route parasitics
     - not reached
     - -110.3 / -12.7 ps, TNS -3.69 ns

::

    M4              965581        414921           42.97%             3 /  0 / 54
    M6              832259        355715           42.74%             3 /  0 / 129
    Total          5870358       2861966           48.75%             8 / 10 / 224
    global route: 179 congested gcells

The overflow at the west end is gone. The setup misses are a new class: each
of the ten worst paths at global route runs from an input port through one
HB delay cell that hold repair put there, ``bin_in_last`` into the binning
input gate's copies (-110.3 ps, where the gates' shared enable net also
reached 541.7 ps of slew after the tree stage) and ``axi_awready`` into the
``axi_awaddr`` registers (-96.6 ps). An input's hold bound is 0 ps at the
budget's reference register, so a capture register clocked later than that
register needs delay on the input path at FF, and the same delay costs about
twice as much at SS. HB4xp67 gives 38 ps at FF and 75 ps at SS at a small
load, against 17 and 32 ps for BUFx2, so one HB cell overshoots by more than
a BUFx2 chain does. Both builds leave this class open.
