===========================
Fourth attempt at routing
===========================

The first attempt of closure. It went in with the RTL changes for the two
worst setup classes (per-slice skid FIFO read state, an own fill address for
the write tracker), the SI exception in ``func`` and ``capture``, wire
estimates set from the third attempt's extraction (the run record *Wire estimate against extraction*),
the scan enable repair inside the tree stage, repair margins, the frozen
outline with abutted binning SRAMs, and a double-width rule on the clock
trunk. It stopped at global route on congestion, so nothing of it was routed.
Two builds ran from one placement.

.. list-table::
   :header-rows: 1

   * - build
     - commit
     - tree stage
     - result
   * - A
     - ddca8dc, global route of 00ffc70
     - hold margin 15 ps, setup repair over a fifth of the TNS
     - global route stopped by hand after 40 minutes (see below)
   * - B
     - 918a90e, global route of 4f45984
     - hold margin 8 ps, setup repair over half the TNS
     - global route stopped on its own overflow limit

Placement
=========

Synthesis gave 66,129 cells with 19,841 flops, and the frozen outline a
starting utilization of 54.08%. Global placement read -647.0 ps before
repair with the new estimates (-399.7 ps on the third attempt with the
platform's), and setup repair closed it to +9.8 ps at SS, 10 ps short of its
margin, at 57% utilization.

Tree stage
==========

With the test inputs' case analysis lifted, repair_design found the cloned
clock gates' scan enable nets and buffered them::

    [INFO RSZ-0034] Found 522 slew violations.
    [INFO RSZ-0038] Inserted 1190 buffers in 522 nets.

Setup repair took 2,158 endpoints to 6 at -35.0 ps against its 20 ps margin
in both builds. Hold repair then decided the outcome:

.. list-table::
   :header-rows: 1

   * - figure at placement estimates
     - A (15 ps)
     - B (8 ps)
   * - hold endpoints, buffers
     - 2,481, 8,128
     - 2,196, 6,584
   * - setup after hold repair
     - -107.6 ps, TNS -3.7 ns
     - -107.9 ps, TNS -1.2 ns
   * - area, utilization
     - 29,770 um2, 60%
     - 29,659 um2, 60%

The worst path after hold repair runs from ``axi_bid`` into ``axi_arvalid``,
with three hold buffers on the input (about 90 ps). The clock estimate at
50 ohm/um, the leaf nets' extracted figure, put the latest sink at about
500 ps at SS, where the third attempt extracted 394 ps and its M5 estimate
had matched the trunk's extracted delay within 2 ps. The exaggerated spread
between the registers at the pins and the mean arrival that the port budgets
count from is what the hold repair fixed: in B, 2,072 of the hold buffers
stand in one 40 um square at the tile-buffer pins on the west edge.

The test modes then added 1,374 hold buffers in shift at FF (972 endpoints,
chain paths that ``func`` no longer repairs), 76 in shift at SS (15
endpoints, worst -203.3 ps) and 95 in capture.

Global route
============

In A the trunk's double-width rule did not survive congestion. Global route
took it off one net at a time and reran its eight overflow iterations after
each::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clkregion_312_net
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clkquadrant_340_net

After 40 minutes it was still doing so, and the run was stopped. The rule was
taken out (commit 4f45984) and B routed without it, on 12 threads, in 21
minutes::

    Total          5883102       2884033           49.02%            16 / 22 / 3556
    global route: 2347 congested gcells
    Error: global_route.tcl, 35 global route left 2347 congested gcells

That is 3,556 overflow against the third attempt's 306. By 20 um square, 693
of it lies at x 0 to 20 um, y 80 to 100 um, and 1,965 in the west strip x 0 to
40 um, y 60 to 120 um, which is where the tile-buffer pins and the 2,072 hold
buffers are. The third attempt's hot spot above the staging row (x 20 to 40
um, y 80 to 100 um) read 146 then and 453 now.

Cause and fix
=============

The congestion came from the hold buffers, and those from the clock wire
estimate. The fifth attempt estimates clock wires at the trunk's extracted
23 ohm/um with the extracted 0.196 fF/um (commit 642c8f3) and keeps
everything else.

ECO trial on the third attempt
==============================

Beside these builds, ``flow/eco.tcl`` ran again on the third attempt's routed
database with unchanged cells locked around the legalizer (commit 00ffc70).
Repair went as before: 1,558 buffers in 799 slew nets, setup from 2,310
endpoints to 5 (``scan_out``, worst -1.7 ps, 724 of the 790 resizes threshold
swaps), hold from 729 endpoints to +5.0 ps with 146 buffers. It reported
``eco: 5717 nets changed, 3296 wires removed`` (9,808 in the first trial),
and the incremental global route finished this time, in 44 minutes. The
detailed route did not keep the routed nets::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 30% with 2270157 violations.

It was rerouting the whole block and was stopped after 25 minutes. Threshold
swaps, which keep the footprint, no longer count as changed since commit
48a77b0, which would leave about 2,500 nets; the detailed route still has to
start from the routed wires, which is not solved, so the ECO is still out of
the chain to the GDS.
