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

Survivors
=========

Two survivors stand. Neither can be reached by a test that keeps to the
interface, so both are listed misses and not bench faults.

* ``delay_tap[10]`` of group 3 inverted turns the group 3 shift clock upside
  down. It acts only with ``test_mode`` and ``scan_en`` both high, where the
  RTL has no chains, ``scan_out`` is 0 and the functional ports carry no data.
  In a zero-delay RTL simulation no port can show it. The scan shift
  simulation through every chain on the netlist is the test for the delay
  lines.
* ``save_mode`` stuck at 1 in ``tbuf_rd_valid & save_mode`` differs from the
  design only when ``tbuf_rd_valid`` is high during a restore, or between a
  reset and the first save. The interface allows ``tbuf_rd_valid`` only two
  cycles after a ``tbuf_rd_req``, and that request is never raised outside a
  save. During a core reset the stager is held in reset, so the valid is
  ignored there with or without the fault. A test would have to drive an
  input that the interface forbids. As a trial we built the mutant with a
  tile buffer that raises ``tbuf_rd_valid`` for 64 cycles in the middle of a
  restore, and the ``restore`` run still passed. The stray writes most likely
  repeat the last landed line with its own data.
