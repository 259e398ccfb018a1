==========================================
Save throughput and the W FIFO depth
==========================================

The first run of the top-level bench (commit c766a76, ``signoff run
--only design,bench``) passed every run but the workload::

    fail run/test=workload: BENCH FAIL: ... save takes 256.46 cycles a tile slot,
    more than 256, after: FIGURE save_tile_cycles 256.46

The stager may start refilling a buffer only when it holds W credits for every
drain read still owed by that buffer, so that a stall of ``axi_wready`` can
never let a refill write meet an undrained line. Four such reads are owed at a
turnaround, and about five credits are always on their way round the loop from
the FIFO pop back to the stager. Eight entries therefore left the stager one
credit short at most turnarounds, which cost a cycle a slot on average.

The W FIFO and the stager's initial credits went from 8 to 10 entries. The
same bench then gave::

    PASS  bench        15 of 15 items passed, 16 s
    figures: bench_save_tile_cycles=256 bench_restore_tile_cycles=256

.. list-table::
   :header-rows: 1

   * - W FIFO entries
     - save_tile_cycles
     - restore_tile_cycles
   * - 8
     - 256.46
     - 256.00
   * - 10
     - 256.00
     - 256.00

The two extra entries cost 1,024 flops. A shorter credit loop would save them,
but it would put the FIFO pop decision on the path from ``axi_wready``.
