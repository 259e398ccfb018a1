=======================================
Fifteenth attempt, launch clock advance
=======================================

Commit dda112f. Against the fourteenth attempt the ECO takes delay cells out
ahead of registers that start paths under the setup repair's margin, right
after the latency trim (*Zouerat-PSS specification*, section *Launch clock
advance*). The run is ``make signoff THREADS=14`` in a copy of the
fourteenth attempt's build folder, so make redid the ECO from its functional
repair on. The run was stopped during its views once the ECO's own report
had shown the fault below, and no sign-off run was made.

ECO
===

The trim repeated the fourteenth attempt's three rounds exactly. The
advance then read::

  launch advance: core_clk sinks up to 366.9 ps at SS, floor 280.0 ps; 3397 port registers, mean 327.1 ps at SS and 224.4 ps at FF
  launch advance: u_core_reset_sync.reset_sync_q$_DFF_PN0_ needs 61.4 ps, 36.6 ps at SS and 22.8 ps at FF from clkdelay_189, clkdelay_957
  launch advance: u_tile_stager.g_slice\[1\].skid_head\[1\]$_SDFFE_PP0P_ needs 51.1 ps, 48.2 ps at SS and 29.4 ps at FF from clkdelay_527, clkdelay_1303, clkdelay_105
  launch advance: u_tile_stager.g_slice\[2\].skid_head\[0\]$_SDFFE_PP0P_ needs 39.6 ps, 36.5 ps at SS and 21.8 ps at FF from clkdelay_1265, clkdelay_636
  ...
  launch advance: 7 startpoints under 20.0 ps, 10 delay cells removed, 632 sinks and gates moved, 9 nets changed

The figures it foresees are sums of the removed cells' delays. Timed on the
edited SPEF in a session of its own, the reset synchronizer's flops moved
from 327.3 to 299.0 ps at SS, and its worst path from -41.4 to -13.1 ps.
Before the repair, 17 endpoints were within 20 ps of the margin (52 on the
fourteenth attempt), the slow-wire step split 3 nets, and the setup repair
resized one cell. Hold repair inserted 133 buffers in func, and 4,197 at FF
in shift.

After the reroute the ECO's own report read +8.5 ps of setup at SS and
-19.1 ps of hold in func, where the fourteenth attempt read -17.3 and
+4.4 ps.

Cause
=====

The four hold misses are port registers of the tile-buffer read data
(``u_tile_stager.fill_data[237]``, ``[238]``, ``[340]``, ``[341]``) whose
clock came 45 ps later at FF than on the fourteenth attempt::

  fourteenth  clkquadrant_600/Y  99.74   clkdelay_117/Y 137.50   fill_data[238]/CLK 228.90
  fifteenth   clkquadrant_600/Y  99.06   clkdelay_117/Y 181.66   fill_data[238]/CLK 273.62

The advance took ``clkdelay_636`` off ``clkquadrant_600_net``, so that net
changed and was drawn again. The ECO's reroute gives a changed net guides
over its pins' whole box on M1 to M7, and the quadrant net, which the first
route had put on M4 and M5 (110 um), came back with 17.6 um on M2, 64.5 um
on M3, 23.6 um on M4 and 11.9 um on M5 and M6. The clock layers are M4 to
M7 everywhere else in the flow. The same guides have drawn the trim's
changed clock nets again on every attempt since the twelfth, which may be
part of what moved the shift hold links and setup after those reroutes; that
was not measured.

Fix
===

Commit 289abed: a changed clock net gets its box only on the clock layers,
and below them a box around each pin (``guide_over_pins`` in
``flow/eco_cells.tcl``). The sixteenth attempt is the first with it.
