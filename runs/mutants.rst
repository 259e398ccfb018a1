===============================
Mutants and coverage in CI
===============================

The first mutant run (commit a41b9e9's RTL, before the capture run and the
timing changes) caught 23 of 30 mutants drawn over all modules, below the bar
of 85%, and 20 of 20 in control logic. Its survivors were a bit of the tile AR
limit, a tap of the group 3 delay line, ``scan_en`` stuck in four places (the
SRAM wrapper's enable, two clock-gate test pins, a group root's shift mux), a
``tbuf_rd_valid`` qualifier, and the APB reset synchronizer's first stage
without its reset.

The bench then got a capture-mode run (``test=capture``: ``test_mode`` high,
every domain on one clock, a save and a restore) and a check that
``apb_pready`` stays low for exactly two ``pclk`` edges after ``presetn``
rises. At commit f74c584 the CI checks gave::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    note: survivor 1 (all): rtl/pss_stream_engine.sv:304: u_stream_engine.tile_limit_q[3] stuck at 0
    note: survivor 4 (all): rtl/pss_clock_root.sv:20: u_clk_group3.delay_tap[10] inverted
    note: survivor 8 (all): rtl/pss_tile_stager.sv:221: u_tile_stager.save_mode stuck at 1 in 'tbuf_rd_valid & save_mode'

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - f74c584
   * - mutants caught, all modules
     - 23 of 30 (76.7%)
     - 27 of 30 (90.0%)
   * - mutants caught, control logic
     - 20 of 20
     - 20 of 20
   * - lines covered
     - 99.5%
     - 99.5%
   * - branches covered
     - not recorded
     - 99.5%

Tile AR gate check
==================

The ``tile_limit_q[3]`` survivor lowers the restore's tile AR gate by eight
bursts while bit 3 of the line count of the draining slot, divided by four, is
set. No run looked at the gate itself, and the rate could not show the fault.
At full rate the gate is about 190 cycles ahead of the AR stream (*Zouerat-PSS
specification*, section Restore timeline). At an 8-cycle round trip the gate
does hold the ARs back, but slot D + 2 cannot drain before slot D + 1 has,
about 256 cycles after the gate opens fully, so a lag of eight bursts costs
nothing. Every run kept 256 cycles a slot with the mutant on.

The specification gives the gate exactly: with D slots fully drained, the AR of
slot D + 2, burst b, goes only once 4b + 4 lines of slot D have been read. A
drain held by ``tbuf_wr_ready`` leaves the port register and the five skid
entries full, so six lines more than those accepted have been read. The
``short_round_trip`` run now ends with a restore of four slots at an 8-cycle
round trip, with ``tbuf_wr_ready`` holding line 40 of slot 0 and then line 100
of slot 1 for 400 offers each. After 390 held cycles the bench counts the tile
ARs and expects the gate and nothing else, 128 + 46 / 4 = 139 and
192 + 106 / 4 = 218. On the design it reads::

    drain held at slot 0 line 40: 139 tile bursts read, gate 139
    drain held at slot 1 line 100: 218 tile bursts read, gate 218

With the mutant built into a copy of the RTL the same run fails::

    BENCH FAIL: 26188000 cycle 27771 short_round_trip: drain held at slot 0 line 40: 131 tile bursts read, the gate allows 139
    BENCH FAIL: 27146000 cycle 28787 short_round_trip: drain held at slot 1 line 100: 215 tile bursts read, the gate allows 218

The signoff run on the same RTL, before and after the check, gave::

    before  note: survivor 1 (all): rtl/pss_stream_engine.sv:320: u_stream_engine.tile_limit_q[3] stuck at 0 (Yosys's $dff, pin Q, bit 3 of 11)
    after   PASS  mutants      2 of 2 items passed, 422 s
            note: all: set aside by rule, without proof, and redrawn: 7. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: survivor 4 (all): rtl/pss_clock_root.sv:20: u_clk_group3.delay_tap[10] inverted at pin A of u_clk_group3.delay_line[10].u_delay_cell
            note: survivor 8 (all): rtl/pss_tile_stager.sv:221: u_tile_stager.save_mode stuck at 1 in 'tbuf_rd_valid & save_mode', in the logic of u_tile_stager.fill_valid

The draw was the same 30 mutants in both runs, and mutants.csv now has
survivor 1 caught by ``test=short_round_trip``.

.. list-table::
   :header-rows: 1

   * - figure
     - before the gate check
     - after
   * - mutants caught, all modules
     - 27 of 30 (90.0%)
     - 28 of 30 (93.3%)
   * - mutants caught, control logic
     - 20 of 20
     - 20 of 20
   * - ``short_round_trip`` run time, quiet machine
     - 0.38 s
     - 0.44 s
   * - all twelve runs, one after another, same load
     - 2.8 s
     - 2.9 s

Group 3 shift clock
===================

Survivor 4 inverts tap 10 of the group 3 delay line, so in shift the group 3
flops take the falling edge of ``scan_clk``. The RTL has no chains, but its
functional flops keep running on the group clocks while ``test_mode`` and
``scan_en`` are high, and a group 3 register that drives a port shows the edge.
The earlier note that no port can show it was wrong.

The ``capture`` run now ends with a shift check. A restore is parked with
``tbuf_wr_ready`` holding line 100 of slot 0, which fills the skid FIFO. The
bench then stops ``core_clk`` and ``pclk``, so every model and every functional
input stands still, holds ``tbuf_wr_ready`` high and raises ``scan_en`` with
``scan_clk`` low for two periods on each side. Over 32 shift cycles no output
may change at the rise of ``scan_en`` or at a falling edge of ``scan_clk``, and
slice 3 of ``tbuf_wr_data`` (the stager's write port register, group 3) must
change on a rising edge at least once. Both resets are applied before the
models see a clock again. On the design the run prints::

    shift: tbuf_wr_data[511:384] changed on 5 of 32 rising scan_clk edges
    BENCH PASS

The mutant fails it (``mutants/runs/4.log``)::

    BENCH FAIL: 11576000 cycle 2890 capture: outputs changed when scan_en went to 1: tile buffer
    BENCH FAIL: 11581000 cycle 2890 capture: outputs changed on a falling scan_clk edge in shift: tile buffer AXI
    BENCH FAIL: 11705000 cycle 2890 capture: tbuf_wr_data[511:384] never changed in shift

The RTL delay cells have no delay, so the check sees the polarity of each root
and nothing of its spacing, which stays with ``make scan-shift``. The capture
run was not run in gate simulation, because this tree has no netlists. On the
final netlist the chains take the place of the functional flops in shift, and
every output still comes from a flop on a rising edge, so we expect the check
to hold there as well.

Tile-buffer read qualifier
==========================

Survivor 8 drops ``save_mode`` from ``fill_valid <= tbuf_rd_valid &
save_mode``. It differs from the design only in a cycle where the stager is
out of reset, ``tbuf_rd_valid`` is high and ``save_mode`` is low. The sign-off
proof leaves ``tbuf_rd_valid`` free, so it cannot rule that cycle out.

We proved with SymbiYosys that the cycle never occurs when ``tbuf_rd_valid``
follows a request at the pins by exactly two cycles, as the interface demands.
Once it is excluded, both versions of ``fill_valid`` load the same value in
every reachable state, so the mutant behaves as the design does. The harness
(``tb/formal/stager_fill_valid.sby``) holds the RTL stager on one clock, the
top's gating of ``tbuf_rd_req`` with the synchronized core reset, the AXI drain
term of ``rst`` as written in ``pss_stream_engine`` (``axi_quiet`` free) and a
tile buffer that answers each request two cycles later. Every other stager
input is free. The staging slices and clock gates are cut out because they
hold only data, and the run starts in reset. From ``tb/formal``::

    sby -f --prefix /tmp/stager_fill_valid stager_fill_valid.sby

.. list-table::
   :header-rows: 1

   * - task
     - change to the harness
     - result
   * - ``proof_pdr``
     - none
     - PASS, ``Property proved`` by abc pdr
   * - ``proof_induction``
     - none
     - PASS, ``successful proof by k-induction`` at depth 8
   * - ``without_start_rule``
     - ``rs_start`` free
     - FAIL at step 7, expected
   * - ``without_drain``
     - ``rst`` is the core reset alone, pulses of one cycle allowed
     - FAIL at step 6, expected
   * - ``synchronizer_only``
     - no drain term, the core reset low for two edges at least, as
       ``pss_reset_sync`` releases it
     - PASS
   * - ``reach``
     - covers
     - a save read reached at step 7, a restore start after reads at step 8

A core reset that lands between a save's request and its data is therefore
harmless. The reset sets ``drain_q`` for at least one cycle, and in the
functional mode ``pss_reset_sync`` holds the reset for a second edge as well,
so the stager is still in reset when the data arrives.

One assumption remains that the harness cannot derive. A restore must start
(``rs_start``) only after the save before it has issued and received every
read, and ``without_start_rule`` shows that the proof needs it. It follows from
the sequencing of the drain monitor and the stream engine, since a save ends
only after all its tile lines have gone out. We checked it in all twelve bench
runs with a monitor bound into the stager in a scratch build. There were 28
restore starts, none with a read pending, and no cycle with ``tbuf_rd_valid``
high outside a save. That is not a proof, so survivor 8 stays listed.

Results
=======

``signoff run signoff/zouerat_pss.toml --only mutants`` with the same draw,
before and after the shift check (the after run also holds the back-to-back
configuration loads added to ``test=control``)::

    before  PASS  mutants      2 of 2 items passed, 265 s
            note: survivor 4 (all): rtl/pss_clock_root.sv:20: u_clk_group3.delay_tap[10] inverted at pin A of u_clk_group3.delay_line[10].u_delay_cell
            note: survivor 8 (all): rtl/pss_tile_stager.sv:221: u_tile_stager.save_mode stuck at 1 in 'tbuf_rd_valid & save_mode', in the logic of u_tile_stager.fill_valid
    after   PASS  mutants      2 of 2 items passed, 295 s
            note: survivor 8 (all): rtl/pss_tile_stager.sv:221: u_tile_stager.save_mode stuck at 1 in 'tbuf_rd_valid & save_mode', in the logic of u_tile_stager.fill_valid

``mutants.csv`` now has ``4,all,caught,test=capture``. Bench and coverage
passed on the same sources.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - mutants caught, all modules
     - 28 of 30 (93.3%)
     - 29 of 30 (96.7%)
   * - mutants caught, control logic
     - 20 of 20
     - 20 of 20
   * - lines and branches covered
     - 99.5% and 99.5%
     - 99.5% and 99.5%
   * - ``capture`` run length
     - 2,165 cycles
     - 2,932 cycles
   * - ``control`` run length
     - 6,123 cycles
     - 12,952 cycles
