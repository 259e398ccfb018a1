=====================================================
First synthesis and the size of the write tracker
=====================================================

The first full synthesis (``make synth``, Yosys with read_slang, slow-corner
Liberty, ``abc -D 943``) ran at commit c766a76 with the tracker at its planned
32 entries. It gave 70,095 cells and 19,265 flops, well above the planned
50,000 placed instances. The tracker is not the largest part of the design:
the W FIFO, the west skid FIFO and the staging pipeline registers hold most of
the flops.

The tracker size is set to bring the count nearest 50,000 within the accepted
16 to 64 entries, so it went to 16. The same synthesis at 16 entries, with the
W FIFO at ten entries (see the throughput record), gave::

    65471 1.02E+04 cells
    18956  5527.57   DFFHQNx1_ASAP7_75t_R
      116   30.443   ICGx1_ASAP7_75t_R
   Chip area for module '\zouerat_pss': 10175.411160

.. list-table::
   :header-rows: 1

   * - WRITE_TRACKER_ENTRIES
     - W FIFO entries
     - cells
     - flops
     - cell area (um2)
   * - 32
     - 8
     - 70,095
     - 19,265
     - 10,653
   * - 16
     - 10
     - 65,471
     - 18,956
     - 10,175

With 16 entries full rate holds for memory round trips up to 63 cycles. The
placed count is larger again by the port buffers, repair buffers and taps; the
placement records give it.

The shift groups were also counted from this netlist. With the stager slices,
two W FIFO halves and the engine control as the units of assignment, groups 2
and 3 held 30.8% each, over the 30% limit, and no other assignment of those
pieces fitted. The W data path was split into four 128-bit clock lanes and
stager slice 0 moved to group 0 (commit 9549ea5); the scan report of the next
placement gives the new sizes.
