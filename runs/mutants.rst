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
out of reset, ``tbuf_rd_valid`` is high and ``save_mode`` is low. If that cycle
never occurs, both versions of ``fill_valid`` load the same value in every
reachable state, so the question is whether the cycle can be reached. The
sign-off proof leaves ``tbuf_rd_valid`` free, so it cannot rule the cycle out.
We have now proved the stager's half of the argument, but not the stream
engine's half, and survivor 8 is still open.

Stager alone
------------

``tb/formal/stager_fill_valid.sby`` holds the RTL stager on one clock, the
top's gating of ``tbuf_rd_req`` with the synchronized core reset, the AXI drain
term of ``rst`` as written in ``pss_stream_engine`` (``axi_quiet`` free) and a
tile buffer that answers each request exactly two cycles later. Every other
stager input is free. The staging slices and clock gates are cut out because
they hold only data, and the run starts in reset. A core reset that lands
between a save's request and its data is harmless, because the reset sets
``drain_q`` for at least one cycle and in the functional mode
``pss_reset_sync`` holds it for a second edge as well.

The first proof needs a rule on ``rs_start`` that speaks of the stager's own
pipeline (a restore starts only after the save before it has issued and
received every read), and ``without_start_rule`` shows that it fails without
it. The delivery tasks replace it by a contract that the stream engine can
see at the stager's ports:

.. list-table::
   :header-rows: 1

   * - rule on the engine
     - harness count
   * - ``capture_start`` or ``rs_start`` only once the save before it has
       sent ``slots`` × 256 lines on ``sv_tile_valid``
     - lines sent since ``capture_start``
   * - ``capture_start`` or ``rs_start`` only once the restore before it has
       raised ``rs_tiles_done``
     - restore open from ``rs_start`` to ``rs_tiles_done``
   * - ``sv_tile_credit`` only for a line that the engine still holds
     - lines sent and not yet credited

In return the harness asserts that the stager never sends a line past the
count of its save or past its ten credits. These tasks use the synchronizer
rule and let a power-on clear ``drain_q``, as ``pss_stream_engine`` does. The
delivery proof did not finish under abc pdr in 1,200 s, so
``delivery_induction`` states the counts that make it inductive. Each holds
outside reset:

.. list-table::
   :header-rows: 1

   * - mode
     - relation
   * - save
     - ``fill_count`` equals ``landing_ptr`` plus the reads in the tile
       buffer and in ``fill_valid``
   * - save
     - ``drain_count`` equals the lines sent plus ``read_stage[1]``,
       ``read_stage[2]`` and ``sv_tile_valid``
   * - save
     - ``credit_count``, the lines not yet credited, ``read_stage[1]``,
       ``read_stage[2]`` and ``sv_tile_valid`` add up to ten, and a read in
       ``read_stage[0]`` has a credit behind it
   * - save
     - ``landing_ptr`` is at least ``drain_ptr`` rounded up to a whole slot,
       and ``fill_ptr`` is at most three slots past the drain slot
   * - save
     - ``lines_landed`` of each buffer equals the landed lines of its open
       slots, from the drain slot to the landing slot
   * - restore
     - ``in_flight`` equals the read pipeline, the skid FIFO, the port
       register and ``accept_q``, and ``drain_ptr`` equals
       ``lines_accepted`` plus ``in_flight``
   * - restore, after ``rs_tiles_done``
     - ``lines_accepted`` equals ``slots`` × 256 and nothing is in flight
   * - outside save
     - no tile-buffer read in flight and no line on ``sv_tile_valid``
   * - neither mode
     - no drain read in flight

A first run without the ``rs_tiles_done`` rule failed at step 263. A save
started while a restore still had drain reads in the pipeline, and those lines
came out on ``sv_tile_valid`` as save lines. The engine starts a save only
after the restore's tiles are done, so the gap was in the rule and not in the
RTL.

From ``tb/formal``::

    sby -f -j 1 --sequential stager_fill_valid.sby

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
   * - ``delivery_induction``
     - the delivery contract in place of the start rule, with the counts
       above
     - PASS, ``successful proof by k-induction`` at depth 6
   * - ``delivery_one_slot_short``
     - the delivery contract, counting one slot fewer
     - FAIL at step 6, expected

The ``delivery_induction`` run ended with::

    summary: engine_0 (smtbmc yices) returned pass for basecase
    summary: engine_0 (smtbmc yices) returned pass for induction
    summary: successful proof by k-induction.
    DONE (PASS, rc=0)

Whole block
-----------

``tb/formal/restore_start.sby`` takes ``zouerat_pss`` itself, so ``rs_start``,
``sv_tile_start`` and the resets come from the RTL that drives them. The top
inputs are free apart from the rules below, and the assertion is the one of
the stager harness (``rst``, or ``tbuf_rd_valid`` low, or ``save_mode``).

.. list-table::
   :header-rows: 1

   * - part
     - in the harness
   * - reset synchronizers, drain monitor, stream engine with its write
       tracker, tile stager, top glue
     - RTL
   * - clock roots and clock muxes
     - replaced by one clock, functional mode (``test_mode`` and ``scan_en``
       at 0)
   * - APB register file
     - cut, so the configuration and the handshake lines into the
       synchronizers are free
   * - state capture and binning packer
     - cut, so their outputs to the engine are free
   * - staging slices, clock gates and every register behind a gate
     - free in every cycle

A cut gives values that are free in every cycle, so it only adds behaviour. A
proof with the cuts holds for the real logic as well, while a failure can be
spurious. The gated registers carry data, apart from the routed R beat that
the restore header check reads, and a free header only widens the set of
restores the harness tries.

.. list-table::
   :header-rows: 1

   * - interface
     - rule in the harness
   * - resets
     - Both resets are low in the first four cycles. Every later power-on
       (both low) lasts four cycles at least, and each reset is otherwise
       free.
   * - tile buffer
     - ``tbuf_rd_valid`` exactly two cycles after ``tbuf_rd_req`` at the pins
   * - AXI
     - No ready and no response while both resets are low. A B comes only
       while some accepted AW and some accepted last W beat are unanswered,
       both counted since power-on.
   * - stage, state, binning and APB ports
     - free

The AXI rule is weaker than the protocol, which ties each B to its own burst,
so it too only adds behaviour. From ``tb/formal``::

    sby -f -j 1 --sequential restore_start.sby prove bmc short_power_on late_tile_buffer reach

.. list-table::
   :header-rows: 1

   * - task
     - change to the harness
     - result
   * - ``prove``
     - none
     - TIMEOUT after 1,500 s of abc pdr, undecided
   * - ``bmc``
     - none
     - TIMEOUT after 900 s of abc bmc3, no failure up to frame 54, so
       bounded only
   * - ``short_power_on``
     - capture mode (``test_mode`` at 1), power-on of any length
     - FAIL in frame 15, expected
   * - ``late_tile_buffer``
     - the tile buffer answers four cycles after the request
     - FAIL in frame 19, expected
   * - ``reach``
     - asserts that no restore starts after a save read
     - FAIL in frame 36, expected

The runs printed::

    prove             engine_0: Timing out on output 1 in frame 40 (retrying in next anytime pass).
    prove             Reached TIMEOUT (1500 seconds). Terminating all subprocesses.
    bmc               engine_0: 54 + : Var =  160751. Cla =   474689. Conf = 701309. Learn =  82030.    1 MB  54 MB   789.28 sec
    bmc               Reached TIMEOUT (900 seconds). Terminating all subprocesses.
    short_power_on    engine_0: Output 0 of miter "model/design_aiger" was asserted in frame 15. Time =     0.19 sec
    late_tile_buffer  engine_0: Output 0 of miter "model/design_aiger" was asserted in frame 19. Time =     0.26 sec
    reach             engine_0: Output 0 of miter "model/design_aiger" was asserted in frame 36. Time =     8.25 sec

Frame 36 cannot hold the 256 reads of even one slot, so we read the ``reach``
witness as a save cut off by a core reset. It shows that the rules leave
restores open to the harness, and no more than that.

An earlier run of ``short_power_on``, with the trace written out, holds the
power-on for four cycles, then raises ``core_rst_n`` and leaves ``presetn`` low
(an APB reset alone). A save starts and the stager puts a request on the pins
in cycle 13. ``core_rst_n`` is low in cycle 14 only, and with ``presetn`` still
low that is a power-on of one cycle. The power-on clears ``drain_q``, and in
the test modes the synchronizer passes the raw reset, so ``rst`` is already low
in cycle 15 when the data arrives and ``save_mode`` has been cleared. The
interface rules forbid this sequence, because a power-on must hold both resets
for four cycles (*Zouerat-PSS interface*, section Resets), so it is no trace
for the bench. It does show that the drain term of the first stager tasks,
which never clears at power-on, covers the test modes only together with that
rule. The capture mode was not proved with the rule in place.

What is left open
-----------------

With ``delivery_induction`` the mutant is equivalent in every state that the
stager can reach in the functional mode while the stream engine keeps the
three rules of the delivery contract. Nothing yet proves that the engine keeps them. We expect it to,
because a save grants all of its tile AWs before the engine leaves
``ADDR_TILE``, and the drain monitor accepts the next request only with
``axi_quiet``, which needs every owed W beat sent. The next operation therefore
starts only after the engine has taken all 256 × N tile lines from its W FIFO.
A restore leaves ``ADDR_UNITS_WAIT`` only once ``rs_tiles_done`` has been seen,
and ``sv_tile_credit`` follows the W FIFO's head load, so a credit always
stands for a line that was sent. A proof of this would hold the engine and
the drain monitor with the stager cut out, assume what the stager harness
asserts, and needs counts of its own that tie ``w_owed``, the W phase and the
W FIFO to the lines sent. The whole-block ``prove`` task would cover both
halves at once but did not finish, and the bounded run stops long before the
end of any save. The earlier bench monitor saw 28 restore starts in the twelve
runs, none with a read pending, and no cycle with ``tbuf_rd_valid`` high
outside a save. That is not a proof, so survivor 8 stays listed.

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
