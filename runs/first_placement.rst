==========================================
First placements and the RTL timing pass
==========================================

Four placements of the full design (``make place``, eight threads, SS corner,
``constraints/func.sdc``, placement parasitics, ideal clocks) decided the
RTL's timing work. The worst paths of each were grouped by start and end
register.

**Run 1** (RTL of commit c766a76, 32 tracker entries). The tool's own line::

    wns max -568.8
    Startpoint: axi_rid[1] (input port clocked by core_clk)
    Endpoint: u_stream_engine.data_addr_q[37]$_DFFE_PN_

The response ID reached the next-address adder through the allocate decision,
and ABC put the allocate enable at the head of the carry chain (17 levels
after a 470 ps input budget). Other groups: the response pins into the fold
queue, counters and entry flags (-100 to -300 ps), ``tbuf_wr_ready`` into the
stager's drain counters (-306 ps), the engine's CRC compare and error address
(-342 ps), ``bin_out_ready`` into the packer (-142 ps), the drain monitor's
result counters (-208 ps).

Fix: the response pins now drive only the retire and grant decision and the
AW/AR load enables, with every next value (address, slot, burst, phase)
precomputed in registers and everything outside the 4N loop working from a
registered copy of the response; ready pins drive only a port register's load
enable and a FIFO pop; the CRC compare takes two stages; the W source has a
head register in front of the port (commits 61c0cca and f74c584).

**Run 3** (commit f74c584) gave -136.4 ps over 1,142 endpoints. The worst
paths were register to register in the stream engine, eighteen levels deep
behind weak drivers, for example::

    u_stream_engine.burst_q[0]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)  13.6 fF  154.8 ps
    ...
    -136.4   slack (VIOLATED)   u_stream_engine.crc_slot_q[9][4]

The flow had no setup repair at placement. A trial ``repair_timing -setup``
on that database closed every endpoint with 55 resized cells and 32 buffers,
so setup repair joined the placement stage.

**Run 4** (commit e69f7f7 RTL with the flow change) after detailed placement::

    [INFO RSZ-0094] Found 1114 endpoints with setup violations.
    [INFO RSZ-0040] Inserted 50 buffers.
    [INFO RSZ-0051] Resized 54 instances: 14 up, 0 up match, 0 down, 40 VT
    wns max -0.3
    tns max -0.6
    worst slack min -6.3

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - WNS at SS (ps)
     - TNS (ns)
     - failing endpoints
   * - 1
     - c766a76
     - -568.8
     - -243.6
     - not counted
   * - 2
     - partial fixes
     - -340.7
     - -73.3
     - 1,292
   * - 3
     - f74c584
     - -136.4
     - -83.1
     - 1,142
   * - 4
     - e69f7f7, setup repair in the flow
     - -0.3
     - -0.0006
     - 2
   * - 5
     - a274aaf, shift delay cells held
     - +0.3
     - 0
     - 0

Run 4 has 78,925 placed instances (7,109 taps, 11 macros, 19,776 scan flops),
a die of 266.544 x 192.240 um, 54.01% starting utilization and 0.1% SLVT
cells. Hold was not repaired (-6.3 ps with ideal clocks); the clock tree stage
repairs it. Placement used ideal clocks, so the port budgets count from the
clock edge, not from the tree's mean arrival.

**Run 5** (commit a274aaf) is run 4 with the 36 delay cells of the shift roots
held against removal (the clock-tree trial found the placer had deleted them).
After setup repair (43 buffers, 134 cells resized, 126 of them by threshold)::

    shift delay cells held: 36
    worst slack max 0.3
    tns max 0.0
    worst slack min -6.3

It has 78,785 placed instances and 0.2% SLVT cells (``make check-vt``).
