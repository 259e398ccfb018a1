===============================
Ninth attempt, register copies
===============================

Commit 02b9df4, built by one ``make signoff THREADS=14`` from a fresh clone
into an empty build folder. Against the eighth attempt it carries two RTL
changes and wider ECO hold margins:

* The binning restore strobe has one register per binning SRAM and the
  restore flag one per beat lane, each kept through synthesis with a
  ``keep`` attribute (a plain copy is merged back by Yosys) and asserted
  equal to the original. On the eighth attempt all 36 setup misses ran from
  these two registers' fanout trees.
* The ECO repairs hold with 10 ps of margin in func and 15 ps in shift (5
  and 8 before), since the reroute moved repaired hold slack by up to 11 ps.

Times
=====

Started 18:08 UTC. Synthesis to global route 29 min, detailed route 25 min
(0 violations), ECO repairs 8 min, ECO reroute 34 min (7,693 nets changed,
every wire redrawn, 0 violations), fill, GDS, chain file and views 17 min:
1 h 58 min to the views. The sign-off run then shared the machine with the
next build and a CI dry run, and its routing item alone took 61 min.

Sign-off run
============

The items' lines::

  OPEN  slack        67 of 69 items passed
    fail setup/func/SS: -0.021117 ns, axi_rid[0] to u_stream_engine.w_grant_q$_DFF_P_/D; 8 of 22884 endpoints miss, by 0.07873 ns in all
    fail hold/shift/FF: -3.7e-05 ns, u_tile_stager.g_slice[0].g_skid[2].entry_word[101]$_DFF_P_/QN to ...entry_word[61]$_DFF_P_/SI; 1 of 19858 endpoints miss
  OPEN  electrical   16 of 19 items passed
    fail slew/func/SS: 3 pins over; worst u_stream_engine.g_fifo_lane[3].fifo_data[243]$_DFF_P_/SI 0.3237 ns (at most 0.32)
  OPEN  clocks       20 of 21 items passed
    fail port_skew/func/FF/core_clk: 0.048013 ns (at most 0.04715), tbuf_wr_data[56]$_DFF_P_/CLK at 0.2804, mean 0.2324; 6 of 3003 port registers over
  SIGNOFF OPEN zouerat_pss (not signed off): 24 passed; open: slack, clocks, electrical

Every other item passed: size, structure, bench, design, grid, coverage,
mutants, equivalence, LVS, gate-level simulation, rtl, DRC, crossings,
placement, power, macros, parasitics, corners, IR, routing, sdc,
constrained and goals. The whole run took 74 min beside the other work.
Port registers stay within the window at SS and TT; at FF six of them, at
the west edge, lie up to 0.9 ps outside it.

Setup: the register copies worked. The binning and beat-lane paths no
longer appear, and what is left is 8 endpoints within 21.1 ps. The worst
is an input path, ``axi_rid[0]`` through 13 cells of the tracker's response
lookup into ``u_stream_engine.w_grant_q``. The port budget takes the mean
clock arrival as its reference (360.2 ps at SS), and this register is
clocked at 311.7 ps, early by 48.5 ps, which is the whole miss and more.
Delaying that register's clock (it has slack on its own outputs) is the fix
to try. Hold is one chain link, short by 0.04 ps.

Own checks
==========

Floorplan, utilization (54.11% at the start, 60.20% final), SLVT share
(4.0%), four-state, scan shift, shift IR and the views' read-back (52
passed) pass. The clock report fails::

  func SS: 19624 sinks, insertion min 340.2 max 435.0 mean 367.0 ps, skew 94.7 ps
  func FF: 19624 sinks, insertion min 227.1 max 329.8 mean 249.8 ps, skew 102.7 ps
  shift FF spacing 199.9 / 122.3 / 93.4 ps with derates, 247.3 / 204.2 / 205.4 ps without

Insertion is 48 ps worse than on the eighth attempt. The latest sinks are
the lane 0 W FIFO entries at the west edge (435.0 ps), and their branch
spends 118.3 ps between a region buffer at (68.0, 119.2) um and its cluster
node at (12.0, 136.5) um, one net of about 73 um, where the tree stage's
estimate gave about 50 ps. The tree is built on the trunk's wire values
(23 ohm/um) and routed on M4 to M7 without a non-default rule, so a long
region net that the router draws on thin layers is slow. A double-width rule
on the quadrant and region nets is the next fix to try; it is not built.

Before and after
================

==========================  ==================  ==================
figure                      eighth attempt      ninth attempt
==========================  ==================  ==================
setup, SS (func)            -44.6 ps, 36        -21.1 ps, 8
hold                        -3.1 ps, 5 (shift)  -0.04 ps, 1 (shift)
slew over the limit         7 pins, 0.34 ns     3 pins, 0.324 ns
global route overflow       561                 98
insertion, SS               386.9 ps            435.0 ps
skew, SS / FF               75.6 / 74.4 ps      94.7 / 102.7 ps
FF spacing, with derates    201.1/166.9/111.6   199.9/122.3/93.4
port registers outside, FF  29 (51.1 ps)        6 (48.0 ps)
==========================  ==================  ==================
