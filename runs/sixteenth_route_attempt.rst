==================================================
Sixteenth attempt, clock nets kept on clock layers
==================================================

Commit 289abed. Against the fifteenth attempt the ECO's reroute gives a
changed clock net guides over its whole box only on M4 to M7, and a box
around each pin on M1 to M3 (*Fifteenth attempt, launch clock advance*).
A fresh clone at dda112f was built into an empty folder up to detailed
route, and its databases from synthesis to ``route.odb`` are identical,
byte for byte, to the fourteenth attempt's. Its first ECO was stopped,
289abed was pulled, and ``make signoff THREADS=14`` redid everything from
the ECO on: trim, launch advance, repairs, reroute, fill, GDS, views and
the sign-off run.

The build folder and the logs of this run were on a machine that was
replaced before the record was written, so the figures below are the ones
read off the reports while the run went on, without their report lines.

ECO
===

The trim and the advance repeated the fifteenth attempt's edits. The
reroute redrew 34,333 nets and ended with no violation. The ECO's own
report then read +1.9 ps of setup at SS (``axi_drain_busy`` to
``axi_wdata[438]``) and -2.1 ps of hold in func at FF, against +8.5 and
-19.1 ps on the fifteenth attempt.

Sign-off run
============

``SIGNOFF OPEN zouerat_pss (not signed off): 26 passed; open: slack``.
Setup is met in every mode and corner. The one miss is hold at FF in func
and in capture, -2.062 ps on one endpoint::

  u_tile_stager.g_slice[0].u_slice.u_buffer_b.wd_q[8]
    -> u_tile_stager.g_slice[0].u_slice.u_buffer_b.u_macro/wd_in[8]

The SRAM's write-data pin asks for 50 ps of hold. Before the reroute this
path had +15.0 ps at FF. The reroute made the launching register's clock
6.1 ps earlier, now that the changed clock nets stay on M4 to M7, and the
data path 9.8 ps faster. The clocks item passed all 21 of its checks. The
port registers lie within 34.5, 28.5 and 25.0 ps of their mean at SS, TT
and FF, against a window of 47.15 ps.

Own checks
==========

The peak IR map read 100.11 mW with VDD 1.85% and VSS 1.71%, and the shift
map VDD 1.23% and VSS 1.04% (estimates). The sign-off IR item read 1.97% on
VDD and 2.28% on VSS. The views read back SS setup +1.9 ps, SS hold
+8.6 ps and FF hold -2.1 ps, and the chain file was identical to the one
in ``doc/handoff``. Cell area 30,579 um2 (62%).

Fix
===

Commit 60a853d raises the ECO's functional hold margin from 20 to 25 ps, so
that a reroute's move of this size is covered. On the sixteenth attempt's
pre-ECO database its repair found 1,532 endpoints under the margin and
ended at +25.0 ps at the estimate with 4 buffers more. That run was cut off
by the machine's replacement during its reroute; the next build from an
empty folder is the first to carry the change through.
