=============
Release 1.0
=============

Release 1.0 is commit 5b45cc3, built by one ``make signoff THREADS=12``
from a fresh clone with ``build/`` linked to a new, empty cache folder. The
run started at 13:06 UTC and went through every stage of the chain
(synthesis to detailed route, fill, GDS, the hand-off views and the chain
file) in 3 h 2 min. It then started the whole sign-off run and ran the own
checks beside it. The ECO stage is not in that chain, so the views come
from the routed database as detailed routing left it.

The sign-off run's crossings and IR items failed, and neither stood in the
pending list of that commit, so the run's verdict is ``SIGNOFF FAIL``
whatever its other items give. Release 1.0 is not signed off. Its timing
groups were still running at 18:10, 2 h after the run started, when
the release was recorded; the session's end stopped them, so the run wrote
no verdict line, no ``report.json`` and no row in ``runs/signoff.csv``. The
setup, hold and slew figures below come from the reports that its STA
sessions had already written.

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - finished (UTC)
     - result
   * - synthesis and scan
     - 13:08
     - 16 chains of 1,238 to 1,242 flops, 12 registers left unscanned
   * - floorplan and power grid
     - 13:11
     - starting utilization 54.08%
   * - global placement
     - 13:30
     - density 0.51, chains restitched by location
   * - repair and detailed placement
     - 13:35
     - setup +2.9 ps, hold -5.2 ps at placement estimates
   * - clock tree and repair
     - 13:48
     - setup -91.6 ps (TNS -3.28 ns), hold +6.3 ps, 1,354 hold buffers
   * - hold in shift (FF, SS) and capture
     - 13:53
     - 246, 11 and 6 hold buffers
   * - global route
     - 14:12
     - 218 overflow in 185 gcells; setup -88.8 ps (TNS -3.91 ns), hold -10.3 ps
   * - detailed route
     - 15:35
     - no violation after 7 passes (45,259, 7,024, 5,377, 135, 9, 2, 0)
   * - fill, extraction, GDS, chain file
     - 15:42
     - setup -81.0 ps (TNS -3.86 ns), hold -7.3 ps, extracted, func
   * - views (abstract, Liberty and SPEF at SS, TT and FF, SDC of three modes)
     - 16:08
     - written
   * - own checks beside the sign-off run
     - 17:12
     - see below
   * - sign-off run
     - not finished
     - see below

The global route's overflow lay in two places, beside the state SRAM
(x = 160 to 180 um, y = 160 to 190 um, 75 of the 218) and around the binning
SRAMs (x = 20 to 60 um, y = 140 to 180 um, 67). The west edge, which held
most of the sixth attempt's 1,592, now has 32 at x = 0 to 40 um, y = 40 to
60 um, since the tile-buffer pins are spread over the whole edge. Detailed
routing converged in 1 h 23 min, and the routing check passes, so the gap
of 1.152 um between the binning SRAMs cleared the sixth attempt's one M4
spacing violation.

.. image:: ../doc/images/layout_release.png
   :width: 600
   :alt: Routed layout of release 1.0, M1 to M7

The routed layout above is ``make layout-image`` on the release's GDS.

Sign-off
========

Items of the whole run (``signoff run signoff/zouerat_pss.toml --record
-j 12``), as it printed them:

.. list-table::
   :header-rows: 1

   * - group
     - result
   * - lock, size, placement, structure, design, bench, grid, coverage
     - pass
   * - crossings
     - fail, 12 of 13 items (below)
   * - lvs, gatesim, macros, equiv, mutants, power
     - pass (mutants: 29 of 30 caught, 20 of 20 in control)
   * - ir
     - fail, 1 of 2 items (VDD 4.10%)
   * - drc, routing, rtl
     - pass
   * - slack, clocks, electrical, corners, parasitics, sdc, constrained,
       exceptions, goals
     - not finished; the func sessions at SS, TT and FF were writing their
       pulse-width checks (about 300 pins a minute each)

Worst slack in the STA reports that the run had written (extracted
parasitics, 5% derates):

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup (ps)
     - hold (ps)
   * - func SS
     - -89.1 (``axi_bid[1]`` into ``u_stream_engine.w_grant_q``)
     - +21.9
   * - func FF
     - +139.9
     - -7.3 (upper binning SRAM's write data)
   * - func TT
     - +69.5
     - +11.8
   * - shift SS
     - +1,462.3
     - -16.1 (slice 0 skid FIFO chain link)
   * - shift FF
     - +1,616.8
     - -49.2 (slice 0 skid FIFO chain link)
   * - capture SS
     - +1,461.7
     - +10.7
   * - capture FF
     - +1,616.6
     - -7.3

The func SS slew report lists 979 pins over 320 ps, and the capacitance
and fanout reports list none.

Own checks
==========

``scripts/signoff.sh`` ran these beside the sign-off run. The peak IR map
waits for the run's power table, so it was run by hand with the same
script (``make ir-peak``) once the run's power item had passed.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan and scan targets
     - pass (utilization 54.08%, 16 chains of 1,238 to 1,242 flops, groups
       21.2, 28.1, 24.1 and 26.6%)
   * - utilization
     - pass, 54.08% at the start and 58.94% at the end
   * - SLVT share
     - pass, 4.2%
   * - clock report
     - fail: insertion 362.7 ps at SS (skew 78.0 ps), FF spacing 171.4,
       188.5 and 87.8 ps with derates, clock-pin slew 176.3 ps at TT
   * - four-state reset simulation
     - pass, 38,115 checks, none unknown
   * - scan shift simulation
     - pass at both delay-line delays, every chain, 25 minutes
   * - shift IR map
     - pass, 1.26% VDD and 1.20% VSS (estimate)
   * - views read-back
     - pass, 52 checks
   * - peak IR map
     - fail, VDD 4.51% (28.4 mV at ``clkcluster_120``), VSS 1.75%
       (estimate)

Misses and their causes
=======================

Setup misses only on input paths. The worst is ``axi_bid[1]`` into
``u_stream_engine.w_grant_q`` (-89.1 ps), then ``axi_awready`` into the
``axi_awaddr`` port registers (-83.8 ps). Their input budget counts from the
mean clock arrival with a minimum input delay of 0 ps, so hold repair puts
delay on them at FF that costs about twice as much at SS.

Hold misses most in shift at FF (-49.2 ps), on chain links between the
entries of slice 0's skid FIFO. Those entries sit behind the clock gates with
the worst clock-pin slew (176.3 ps at TT), so their capture clocks spread.
The func and capture misses at FF (-7.3 ps) are on the upper binning SRAM's
write data.

Slew at SS exceeds 320 ps on 979 pins: 249 SI pins of chain links, 223 flop
outputs, and 64 scan-enable pins of slice 1's port clock gates (up to
1.29 ns). The tree stage's estimates showed two slew misses, so these come
from the gap between the estimate and extraction, which the ECO stage is
meant to close on extracted parasitics.

The clock report reads 362.7 ps of insertion at SS (mean 309.4 ps) against
350. The latest sink before balancing was 331.7 ps, against 306.3 ps in the
sixth attempt and 324.2 ps in the first build with the tile-buffer pins
spread over the west edge: the port registers now spread along the whole
edge, and the tree reaches further. Skew is 78.0 ps at SS and 77.0 ps at FF.
Clock-pin slew reads 176.3 ps at TT at a skid FIFO clock gate of slice 0.
On the tree stage's database, the cluster nets that drive the leaf clock
gates (a BUFx16f with five or six ICGx5 loads over about 30 um) read 42 ps
at SS with the trunk's 23 ohm/um and 88 ps with the 54 ohm/um that such
nets extract at. A tree built with at most four leaves within 35 um per
cluster node read 72.7 ps on the same terms, with its balance target at
329.0 ps (331.7 ps here) and setup at the tree stage of -100.3 ps (TNS
-1.53 ns, against -91.6 ps and -3.28 ns). It was not routed.

Shift-group spacing at FF with the 5% derates is 171.4, 188.5 and 87.8 ps
(216.7, 264.8 and 198.4 ps without). This is the class that the scan
stagger rework addresses, and it is not built.

The sign-off IR check reads 4.10% on VDD, on the row just under the lower
binning SRAM's keep-out (y = 94.23 um, x = 38 to 59 um); every other row is
under 3%. The core grid's M5 straps stop at the last M6 strap below the
keep-out (y = 93.71 um), so that row's rail is fed only from the two straps
beside the macro (x = 31.0 and 68.8 um), and a BUFx16f clock buffer
(``clkcluster_120``) sits in the middle. The project's peak map shows the
same row at 4.51%, and at most 1.64% on VDD anywhere else. The sign-off
check read::

    fail drop/VDD: 4.0986 % (at most 3), 25.8 mV at clkcluster_120 (45.522, 94.23)

The crossings item failed on the configuration, not on the design::

    fail other/u_apb_regs.*: u_apb_regs.*, scan_out*: matches no crossing that an earlier entry has not taken

The entry listed a chain ending on an APB register, which the sixth attempt
had (chain 14) and this layout does not, because the chain ends follow the
placement. Since commit 3158084 the stitching never ends a chain on one of
the 232 registers on the APB clock, and the entry is gone. On this release's
global placement the new stitching gives the same chain lengths and no APB
register at any ``scan_out``; no whole run has been made with it.

ECO trial 4
===========

Beside the sign-off run, ``flow/eco.tcl`` of commit 243cc8b ran on a copy of
the release's routed database at 4 threads. The changed nets no longer go
through incremental global routing: each loses its wire and gets one guide
a layer over its pins' box, and the detailed route keeps every other net's
wires and guides. On the flow's stock gcd block the same steps routed a
hold buffer into the routed design with no violation. Here the repair on
extracted parasitics read::

    [INFO RSZ-0038] Inserted 410 buffers in 299 nets.
    final |       0 |      67 |        0 |      0 |     2 |    +0.0% |  -79.304 |    -6174.9 |     -280.9 |      5 | u_stream_engine.w_grant_q$_DFF_P_/D
    [INFO RSZ-0032] Inserted 65 hold buffers.
    eco: 1159 nets changed, 1157 rerouted

and the detailed route's first pass kept the wires in place::

    Completing 10% with 0 violations.
        elapsed time = 00:04:50, memory = 12662.28 (MB).
    Completing 20% with 0 violations.
        elapsed time = 00:10:46, memory = 21220.13 (MB).

At 26 GB, beside the sign-off run's sessions, the kernel stopped it for
lack of memory. The whole detailed route of the release peaked at 21.5 GB,
so the ECO's guides, one box over each changed net's pins on all seven
layers, likely cost the router more than they should on long nets. The
setup repair sizes and swaps only, and left the input paths at -79.3 ps.
The ECO stays out of the chain.

Hand-off items
==============

Every view comes from the routed database as detailed routing left it
(``build/finish.odb``), since the ECO stage is not in the chain. The views'
read-back (``make check-views``) passed 52 checks and failed none.

.. list-table::
   :header-rows: 1

   * - item
     - state
   * - GDS, filled
     - written; DRC, LVS and the routing check pass
   * - LEF
     - written and read back as a macro in a one-instance top
   * - netlist
     - written and read in OpenSTA with the SS SPEF and the func SDC
   * - power netlist
     - written (the read-back checks that it is there, no more)
   * - SPEF at SS, TT and FF
     - written from the extraction; the SS file is read with the netlist
   * - Liberty at SS, TT and FF
     - written one corner a session and read back as a macro in a
       one-instance top, clock-to-output falling from SS to FF
   * - SDC of func, shift and capture
     - written; func is read with the netlist, shift and capture are
       checked for presence only
   * - chain and group file
     - regenerated (16 chains of 1,238 to 1,242 flops, 19,829 flops)
   * - IR maps, peak and shift
     - pictures and per-rail worst figures written (estimates on the
       specified SRAM powers): peak VDD 4.51% (fails), VSS 1.75%; shift
       1.26% and 1.20%
