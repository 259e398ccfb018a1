===============================================
First clock trees and a global-route trial
===============================================

Three trials on the setup-repaired placement of commit f74c584's RTL, in a
build folder of their own, all at placement parasitics with nothing routed.

Stock tree
----------

``clock_tree_synthesis`` with a BUFx4/8/12 list and M5 wire estimates built
a separate tree under every clock-gate and mux output and put the SRAMs on
trees of their own. ``core_clk`` latency at SS spread from 369 to 1,017 ps
(649 ps of skew), and hold repair inserted 16,604 buffers. It also cloned five
clock gates and the APB clock mux and left six lockup latches unclocked. The
stock call was dropped.

Structured tree (``flow/cts.tcl``, ``flow/cts_structure.tcl``)
---------------------------------------------------------------

The four group roots sit at the median of all sinks behind a BUFx16f from the
``core_clk`` port; each group gets leaves of BUFx12 (up to 32 sinks within
30 um), mids and tops of BUFx16f; a clock gate sits at the median of its own
registers and drives its leaves through one BUFx16f; SRAM clock pins hang on
register leaves; nodes early against their siblings get BUFx2 delay cells.
``scripts/clock_report.tcl`` measured::

    insertion at SS   min 361  mean 420  max 473 ps    (limit 350)
    skew at SS        112 ps                           (limit 80)
    skew at FF         91 ps
    spacing 0->1 / 1->2 / 2->3 at SS   320 / 264 / 178 ps   (limit 200)
    spacing 0->1 / 1->2 / 2->3 at FF   130 / 104 /  65 ps
    clock-pin slew at TT  56.8 ps                      (limit 60)

After repair: setup WNS -62.9 ps, hold +0.6 ps with 6,353 hold buffers, 57%
utilization. About 120 ps of the insertion is spent before the group drivers
(the port buffer and the wire to the roots 47 ps, the root mux 60 to 70 ps),
and the gated branch adds four more levels. The clock-gate enables failed
setup, because the gates are clocked about 150 ps ahead of the flops that
drive their enables.

The same trial found that the timing-driven placer had removed all 36 delay
cells of the shift roots (``pdn.odb`` has them, ``place_global.odb`` does
not), so the shift spacing above was measured on a copy with the cells put
back. The placement script now holds them with ``setDoNotTouch`` before any
repair. It also found that ``scan_en`` and ``test_mode`` are never buffered:
both are constant under case analysis in every mode, so repair skips them, and
``scan_en`` reached a root with a 229 ns slew.

Global-route trial
------------------

``global_route -allow_congestion`` on placement 4 with a 0.25 adjustment on
M2 to M7 was still in its overflow iterations (19 of 50) after 25 minutes and
was stopped. Among its warnings was a net of 19,907 terminals, the unbuffered
scan enable.

.. list-table::
   :header-rows: 1

   * - tree
     - insertion max at SS (ps)
     - skew SS / FF (ps)
     - hold buffers
     - setup WNS after repair (ps)
   * - stock clock_tree_synthesis
     - 1,017
     - 649 / not measured
     - 16,604
     - -581.9
   * - structured tree
     - 473
     - 112 / 91
     - 6,353
     - -62.9

Next: shorten the entry (a root mux nearer the port, or a single root mux
ahead of the groups in func), smaller and more compact gated clusters, finer
delay steps, the APB tree balanced against group 0 for shift, and buffer trees
for ``scan_en`` and ``test_mode`` built in a mode where they switch.
