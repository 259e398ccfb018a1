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

Three survivors stand, each a listed weakness of the bench:

* ``tile_limit_q[3]`` stuck at 0 lowers the restore's AR limit by eight bursts
  at some points. Every run still streams at 256 cycles a slot, because the
  tracker, not the drain gate, limits the reads at the round trips the bench
  uses. A restore at a short round trip that measures the rate would catch it.
* A tap of the group 3 delay line acts only in shift, where the RTL has no
  chains. The project's scan shift simulation on the netlist is the test for
  it, and is not written yet.
* ``tbuf_rd_valid`` outside a save's reads is not allowed by the interface, so
  no run drives it.
