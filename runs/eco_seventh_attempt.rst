=============================
ECO on the seventh attempt
=============================

The ECO stage was run in full on the seventh attempt's routed database
(commit 8c0becf, run record *Seventh attempt at routing*), with the flow
scripts of commits 8dd6086 and 006fb8e. Before it, a sign-off timing run on
the unrepaired database found why the whole run's timing groups never
finished. The database was not rebuilt from synthesis, so this is not a
release run.

Sign-off timing sessions
========================

On release 1.0 each func session of the sign-off run wrote its reports
within 7 minutes and then spent the rest of the run in its table of clock
arrivals, at 23 registers a minute (2,587 of 19,868 after 1 h 53 min). The
shift and capture sessions wrote all 19,868 in under a minute. The seventh
attempt's func sessions were stopped after 45 minutes with no table at all.

The difference was in the func SDC. The SI pins were excepted with
``-from [get_clocks core_clk]`` (and ``pclk``), and OpenSTA carries an
exception that starts at a clock on every clock-pin arrival, with the text of
its 19,000 SI pins. Reading the arrivals of 20 register clock pins in one
OpenSTA session on the seventh attempt's database took 903 ms this way and
59 ms with the exceptions written from each domain's registers and budgeted
inputs instead (commit 8dd6086). Sign-off then counted those inputs as
asynchronous (below), so commit d1d3609 names only ``scan_in``, the one input
that reaches an SI pin, and reads the 20 arrivals in 87 ms. Each form times
the same paths as the clock-based one: every SI and output pin (21,240) had
the same setup and hold slack, and so did the design's worst setup
(-70.9 ps), worst hold and total negative slack.

With the new form, ``signoff run --only timing`` on the seventh attempt
finished in 1 h 53 min at ``-j 6``. All nine STA sessions were done in
5 minutes, and the rest was the three constraint audits, run one after the
other (capture last). Exceptions, sdc and constrained pass. Clocks now gives
a figure, and its only misses are eight port registers at TT and 17 at FF
outside the window of 5% of the period around the mean arrival::

    fail port_skew/func/TT/core_clk: 0.047788 ns (at most 0.04715), tbuf_wr_data[30]$_DFF_P_/CLK at 0.2763, mean 0.2286; 8 of 3002 port registers over
    fail port_skew/func/FF/core_clk: 0.050123 ns (at most 0.04715), tbuf_wr_data[30]$_DFF_P_/CLK at 0.2444, mean 0.1942; 17 of 3002 port registers over

The ECO keeps the tree's cells but redraws its wires. On the repaired
database TT is within the window and 9 registers at FF are outside it
(49.1 ps).

ECO in four sessions
====================

The stage now repairs shift as well as func (commit 006fb8e). Each session
saves a database, and the reroute compares the last one with the routed
database, which it reads into a second database.

.. list-table::
   :header-rows: 1

   * - session
     - what it repairs
     - before
     - after
     - cells
     - time
   * - func, SS and FF
     - slew and capacitance, setup (sizing and threshold swaps), hold
     - setup -70.9 ps (-64.4 after the slew repair), hold -10.7 ps
     - setup +4.0, hold +5.0 ps
     - 428 slew buffers on 296 nets, 34 resized, 100 hold buffers
     - 10 min
   * - shift at FF
     - hold, recovery and removal
     - -36.6 ps (515 endpoints below the 8 ps margin)
     - +8.0 ps
     - 514 hold buffers
     - 2 min
   * - shift at SS
     - hold, recovery and removal
     - -4.4 ps
     - +15.1 ps
     - 1 hold buffer
     - 2 min
   * - reroute
     - every wire, 1,960 changed nets on guides over their pins
     - \-
     - 1 violation after 64 passes
     - \-
     - 1 h 22 min, 14 threads, 23.0 GB

The shift repair runs one corner a session. In a first try with SS and FF
loaded together, OpenSTA took the capture clock of the FF hold check through
the group 2 delay line at SS delays (1,710 ps at the shift mux against 834 ps
at FF), so the chain link into ``u_stream_engine.fifo_head[137]`` read
-672.5 ps, where a session at FF alone reads +227.3 ps. That try had already
put 827 hold buffers in and was thrown away.

Detailed routing went 47,636, 7,620, 5,723, 153, 17, 7, 7 and then 1
violation from the eighth pass to the 64th, a metal spacing on M2 between
``net20398`` and the west edge of the state SRAM (x 163.28 um, y 179.93 um).
That net joins ``place20414`` at (187.8, 158.5) to two cells near x 108 um,
and its guide takes it past the SRAM's corner. Its pins and cells did not
change in the ECO. The release's first detailed route and the seventh
attempt's both ended with no violation.

Sign-off on the repaired database
=================================

A whole ``signoff run`` (``-j 8``, its own ``--out``) on the repaired
database, beside the own checks. It read the func SDC of commit 8dd6086,
whose exceptions also named the functional inputs. Sign-off counts an input
named in an exception as asynchronous, so its crossings item failed with
2,800 unlisted crossings from those inputs. The form of commit d1d3609 names
only ``scan_in``, and ``signoff run --only crossings`` on the same database
with it passes 12 of 12. Both forms time the same paths (the SI and output
slacks of the seventh attempt are identical in each), so the timing items
below hold for the committed SDC.

The run ended ``SIGNOFF FAIL`` (19 passed; failed: gatesim, size, equiv,
crossings, routing, record; open: slack, clocks, electrical) in 1 h 31 min
for its last item.

.. list-table::
   :header-rows: 1

   * - items
     - result
   * - structure, placement, design, grid, bench, coverage, lvs, macros,
       mutants, parasitics, corners, power (117.2 mW), drc, rtl, exceptions,
       sdc, constrained, goals
     - pass
   * - ir
     - pass, VDD 2.04%, VSS 2.21%
   * - slack
     - open, 67 of 69 items (below)
   * - electrical
     - open, slew over 320 ps on 89 pins at SS (23 at TT, 41 at FF), worst
       0.50 ns at ``_067195_/B``
   * - clocks
     - open, 17 of 21: clock-pin slew 62.2 ps at TT on 7 pins, and 9 of
       3,002 port registers at FF outside the 47.15 ps window (49.1 ps at
       ``tbuf_wr_data[30]``)
   * - routing
     - fail, the one M2 spacing violation at the state SRAM
   * - crossings
     - fail with the SDC of 8dd6086 (above); 12 of 12 with d1d3609
   * - size, equiv, and the synthesized half of gatesim
     - could not run: ``build/synth.v`` was linked into the folder a minute
       after the run had started (the final netlist's gatesim passed)
   * - record
     - fail, the figures differ from ``runs/signoff.csv`` (third attempt)

Run again with ``--only size,equiv,gatesim`` once the synthesized netlist
was in the folder, size (66,118 synthesized cells), equiv (6 of 6) and
gatesim (24 of 24) pass.


Slack, as the run printed it::

    fail setup/func/SS: -0.076374 ns (at least 0), u_stream_engine.w_unloaded_q[2]$_SDFF_PP0_/QN to u_stream_engine.g_fifo_lane[0].u_head_gate.u_icg_4/ENA; 317 of 22992 endpoints miss, by 7.097 ns in all
    fail hold/shift/FF: -0.000556 ns (at least 0), u_tile_stager.g_slice[0].g_skid[1].entry_word[127]$_DFF_P_/QN to u_tile_stager.g_slice[0].g_skid[2].entry_word[89]$_DFF_P_/SI; 1 of 19854 endpoints miss, by 0.000556 ns in all

.. list-table::
   :header-rows: 1

   * - figure
     - before the ECO
     - after the ECO
   * - setup at SS, func
     - -70.9 ps, 139 endpoints, -3.40 ns
     - -76.4 ps, 317 endpoints, -7.10 ns
   * - hold, func and capture at FF
     - -10.7 ps
     - met
   * - hold, shift at FF
     - -36.6 ps, 205 endpoints
     - -0.6 ps, 1 endpoint
   * - removal, shift and capture at SS and TT
     - -24.8 ps (shift, SS)
     - met
   * - slew at SS over 320 ps
     - 1,093 pins, worst 0.65 ns
     - 89 pins, worst 0.50 ns
   * - clock-pin slew at TT (own check)
     - 57.1 ps
     - 62.2 ps
   * - insertion at SS (own check)
     - 361.6 ps
     - 361.1 ps
   * - group spacing at FF with derates (own check)
     - 179.6 / 170.9 / 103.3 ps
     - 179.1 / 173.9 / 97.4 ps
   * - static IR drop, sign-off
     - 2.04% / 2.21%
     - 2.04% / 2.21%
   * - peak IR map (estimate)
     - 1.85% / 1.82%
     - 1.85% / 1.83%
   * - shift IR map (estimate)
     - 1.26% / 1.20%
     - 1.27% / 1.19%
   * - final utilization
     - 59.12%
     - 59.36%

The worst setup paths are new. They run from
``u_stream_engine.w_unloaded_q[2]`` to the W FIFO head clock-gate enables,
which had +43.4 ps before the ECO, through ``hold36727``, a 110 ps
``HB4xp67`` that the shift hold repair at FF put at that register's output.
The net there feeds one rebuffer, which drives both a chain link's SI pin
and the functional logic, and the shift session, which does not time func,
saw no cost. The clock-pin slew rose because the reroute redraws the clock
nets as well.

.. image:: ../doc/images/layout_eco_seventh.png
   :width: 600
   :alt: Routed layout after the ECO on the seventh attempt, M1 to M7

The routed layout above is ``flow/layout_image.py`` on the repaired
database's GDS.

Own checks on the same database: floorplan and scan targets, utilization
(54.08% at the start, 59.36% at the end), SLVT share (4.4%), four-state,
scan shift simulation (1,173 s), both IR maps and the views' read-back
(52 of 52) pass. The clock report fails on insertion, FF spacing and
clock-pin slew.

Shift hold without func cost
============================

The shift sessions now give every SI and reset-synchronizer pin below the
margin on a shared net a buffer of its own, and hold every net with another
load during the repair (commit fbf42e3). They were run again on the same
functional repair and judged before routing, with func setup at SS on the
flow's estimate plus the routed SPEF:

.. list-table::
   :header-rows: 1

   * - shift sessions
     - shift FF
     - shift SS
     - cells
     - func TNS at SS
     - W FIFO head enables
   * - none (functional repair only)
     - -36.6 ps
     - \-
     - \-
     - -2.43 ns
     - +43.4 ps
   * - as run above
     - +8.0 ps
     - +15.1 ps
     - 515 delay cells
     - -8.24 ns
     - -65.9 ps
   * - split nets first
     - +8.0 ps
     - +14.3 ps
     - 506 split buffers, 133 delay cells
     - -2.43 ns
     - +43.4 ps

The reroute of this database (12 threads, beside the sign-off run's last
items) reached 48,427 violations after its first pass and was stopped in
its second when the session had to land, so the setup figure after
rerouting is not known.

What failed or went unchecked
=============================

* The reroute session's closing report read -298.4 ps of setup and
  -245.4 ps of hold, because the session read the func SDC without the flag
  that makes the port budgets count from the mean register arrival. The
  flag is set since commit 2a534b1; the figures above come from sign-off.
* The M2 spacing violation is not repaired.
