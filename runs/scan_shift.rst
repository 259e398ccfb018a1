=====================================
Scan shift simulation on placement 5
=====================================

``make scan-shift`` on ``build/place.odb`` of commit a274aaf: the netlist is
written from the database, every chain is recovered from it by walking from
each ``scan_in`` through SI pins and the lockup latch, and Icarus shifts,
captures and shifts again with the root delay cells at 88 ps (slow) and 42 ps
(fast) a cell::

    16 chains of 1235 to 1239 flops, 19776 scan flops each in one chain
    chain 0 length 1235 inversion 1 groups 0 L 3 2 1 0
    root outputs 0 / 0.528 / 1.056 / 1.584 ns (slow), 0 / 0.252 / 0.504 / 0.756 ns (fast)
    4160 bits exact before the capture and 4160 after it, at both delays
    every root 2991 rising edges, as scan_clk
    PASS scan-shift: build/place.odb

It took 21 minutes (1,215 s for the two delays side by side). During shift
every SRAM's ``ce_in`` stayed low and every clock gate passed the clock in
119,600 samples, which is what the shift-mode timing exceptions assume.

The same run with ``scan_en`` raised 2.5 ns after the capture edge at the slow
delay failed, as it should::

    FAIL misplaced capture unload: 7659 of 19776 flops differ from the captured state
    FAIL misplaced root 1: 2992 rising edges for 2991 on scan_clk

So did a copy of the database with one SI pin of chain 3 disconnected. The
extra edge of a misplaced ``scan_en`` change lands before any new bit enters a
chain, so the shifted bits alone do not show it; the edge count and the
capture unload do.

An earlier attempt on the database of placement 4 found no root delay cells at
all: the placer had removed them (see the clock-tree record). Two faults of
``flow/scan.tcl`` show in ``build/scan.v``: the lockup latch's output net has
the latch's own name, and each ``scan_out`` tie-off keeps a second driver
until the port buffers replace it at placement. The simulation renames both
in memory; the script is not changed yet.
