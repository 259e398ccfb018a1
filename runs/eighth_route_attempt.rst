===============================
Eighth attempt, with the ECO
===============================

Commit b40917d, built by one ``make signoff THREADS=14`` from a fresh clone
into an empty build folder, on a machine with 15 cores. It is the first
build whose chain runs through the ECO stage (functional repair, shift hold
at FF and at SS, reroute of every net) before fill, GDS, views and the
whole sign-off run. It is not a release: the chain file step stopped the
first make (below), and the second make, with only the chain script
changed (commit 834df89), went on from the same database.

Times
=====

Started 09:59 UTC. Synthesis to floorplan 1 min, placement 13 min, clock
tree 6 min, test-mode hold 3 min, global route 8 min, detailed route 25 min
(22 min of routing, 0 violations), ECO repairs 7 min, ECO reroute 33 min
(3,107 nets changed, every wire redrawn, 0 violations), fill and
extraction 4 min: 1 h 41 min to the GDS, 23.4 GB peak. The chain file step
then failed: its scan-enable trace stopped after 32 buffers, and this
build's scan-enable tree is 41 buffers deep at its far flops (the clock
tree stage's test-signal buffering already made it so). The trace now
follows any depth (commit 834df89), and the second
make wrote the chain file (16 chains, 1,238 to 1,242 flops), the views and
ran ``scripts/signoff.sh``; the sign-off run took 42 min.

Sign-off run
============

``SIGNOFF FAIL zouerat_pss (not signed off): 23 passed; failed: routing;
open: slack, clocks, electrical``. Routing failed only because its pending
row was stale (``nothing fails under the pending row zouerat_pss:routing:
remove the row``); the row is removed. The items' lines::

  fail setup/func/SS: -0.044553 ns, rs_bin_valid$_SDFF_PP0_/QN to u_bin_packer.u_lines_low.wd_q[53]$_DFF_P_/D; 36 of 22969 endpoints miss, by 0.6196 ns in all
  fail hold/func/FF: -0.000479 ns, u_state_capture.u_words.wd_q[3]$_DFF_P_/QN to u_state_capture.u_words.u_macro/wd_in[3]; 1 of 22719 endpoints miss
  fail hold/shift/FF: -0.003094 ns, u_tile_stager.fill_data[188]$_DFF_P_/QN to tbuf_wr_data[202]$_DFF_P_/SI; 5 of 19854 endpoints miss, by 0.01118 ns in all
  fail hold/capture/FF: -0.000479 ns (the same pin as in func)
  fail slew/func/SS: 7 pins over; worst u_tile_stager.g_slice[0].u_port_gate.u_icg/SE 0.3396 ns (at most 0.32)
  fail slew/func/TT and FF: 2 pins over, the same clock-gate SE pins
  fail port_skew/func/SS/core_clk: 0.047843 ns (at most 0.04715); 4 of 3005 port registers over
  fail port_skew/func/TT/core_clk: 0.05097 ns; 21 of 3005
  fail port_skew/func/FF/core_clk: 0.051086 ns; 29 of 3005

Setup classes at SS (own OpenSTA session on the finish database, func,
extracted): 11 endpoints ``rs_bin_valid`` into ``u_lines_low.wd_q`` (worst
-44.6 ps), 19 into ``u_lines_high.wd_q`` (-39.1 ps), 6
``u_stream_engine.restore_q`` into ``beat_q`` (-33.6 ps). ``rs_bin_valid``
is one SDFHx1 register whose QN drives a buffer tree of 33, 46 and 69
loads (the write-data mux selects of both binning lines); the ECO's
repair read +5.5 ps on its estimate before the reroute. The cause is a
fanout of one register; a copy per line is the fix to try, not built.

Own checks
==========

Floorplan, utilization (54.08%), SLVT (4.4%), four-state, scan shift,
shift IR (VDD 1.33%, VSS 1.14%), peak IR (VDD 1.89%, VSS 1.92%) and the
views read-back pass. The clock report fails on insertion (386.9 ps at SS,
mean 336.4; skew 75.6 ps at SS, 74.4 ps at FF) and on FF spacing with
derates (201.1 / 166.9 / 111.6 ps; 246.4 / 244.4 / 224.1 ps without); its
clock-pin slew passes (53.8 ps at TT).

Before and after (ECO on the seventh attempt, then this run): setup
-76.4 ps on 317 endpoints to -44.6 ps on 36; hold worst -0.6 ps to
-3.1 ps (shift, FF, 5 links); slew 89 pins (0.50 ns) to 7 (0.34 ns);
routing one M2 violation to none; clock-pin slew 62.2 to 53.8 ps; global
route overflow 271 to 561; insertion 361.1 to 386.9 ps.
