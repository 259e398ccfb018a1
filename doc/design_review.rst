===========================
Zouerat-PSS design review
===========================

Every fault below was shown with a concrete failing case before the RTL was
written, and the design was changed to fix it. Rows R1 to R14 came from the
review of the first design, and rows R15 to R20 from working that design out in
detail for *Zouerat-PSS specification*. The last column names the test or run
that covers each fault and is filled in as the tests land.

.. list-table::
   :header-rows: 1
   :widths: 5 14 31 8 30 12

   * - Row
     - Fault
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Staging macros taller than the core
     - Two 84 um macros stacked with a 2 um gap need 170 um, while 54% at 1.4:1
       gives a core 164 to 170 um tall, so macros fall outside the core.
     - serious
     - One 84 um row of four pin-facing pairs along the south edge, 193.8 um
       wide, whatever the core height.
     - not yet covered
   * - R2
     - Tracker loop longer than the round trip
     - At N = 32 and a 127-cycle round trip, registered responses and a
       registered retire make the loop 129 to 130 cycles, so a slot takes 258
       to 260 cycles.
     - serious
     - Responses go from the pins into retire and allocate, the freed entry is
       reused in the response cycle and its address register loads then, and
       CRC results stay out of the loop (see R17 and R19).
     - not yet covered
   * - R3
     - Restore ping-pong cannot hide the round trip
     - With slot 2's reads waiting for the whole drain of slot 0, slot 0's last
       beat lands at 382, its drain ends at 638 and slot 2 cannot start before
       639, about 320 cycles a slot.
     - serious
     - The AR for burst b of slot s+2 waits only until lines 4b to 4b+3 of slot
       s have been read out. The drain of each burst as it completes, first
       proposed here, was replaced (see R15).
     - not yet covered
   * - R4
     - No spare cycle at the save buffer turnaround
     - The eight single-port macros are busy every cycle, and a refill asked
       for only after the drain arrives four or more cycles late, giving 258
       cycles a slot.
     - serious
     - The next slot's tile-buffer reads are sent early by the read latency, so
       the first refill write lands in the cycle after the last drain read. An
       8-beat W FIFO absorbs a W stall, with the credit rule of R16.
     - not yet covered
   * - R5
     - Freeze released before the tile is restored
     - One slot at a round trip of 100: every CRC matches near cycle 358 but
       the last line reaches ``tbuf_wr`` near 616, so the pipeline runs 257
       cycles on a half-written tile.
     - serious
     - The freeze falls only when every CRC matched and the last ``tbuf_wr``
       line and both closing transfers have been accepted.
     - not yet covered
   * - R6
     - Core reset alone leaves AXI bursts open
     - Reset two beats into burst 7 with 31 bursts outstanding. New W beats
       complete the old burst, stale B responses retire new entries, and the
       header can go before its data.
     - serious
     - The AXI port keeps its owed-beat and outstanding counts through a core
       reset alone, finishes the half-sent burst with zeros, takes and drops
       every B and R, and holds the core in reset until all counts are zero
       (see also R18).
     - not yet covered
   * - R7
     - Core reset alone loses the configuration and releases a half-restored
       pipeline
     - After a reset the core's copy of ``IMAGE_BASE`` is lost and a save
       writes at address 0. A reset in mid-restore drops the freeze on a
       context that was never CRC-checked.
     - serious
     - The configuration is loaded at every operation start. The freeze,
       ``stage_error`` and the running flag are cleared only at power-on, so a
       cut-off operation leaves the stages frozen and reports RESET_ABORT.
     - not yet covered
   * - R8
     - Group roots switch clocks on ``scan_en`` edges
     - At SS group 3's delayed clock is high from 1.4 to 3.4 ns. ``scan_en``
       rising at 2.5 ns gives a quarter of the flops an extra edge, and every
       chain slips one bit.
     - serious
     - ``scan_en`` changes only while ``scan_clk`` is held low for a full
       period on each side (*Zouerat-PSS interface*, section Test modes).
     - not yet covered
   * - R9
     - One clock root per unit breaks the 30% group cap
     - The tile stager alone holds about 3,150 of 10,000 to 11,000 flops, 29 to
       33%.
     - serious
     - Roots are assigned by register group, with one clock input for each
       group a unit uses. The split is fixed from the first synthesis counts.
     - not yet covered
   * - R10
     - Scan-port registers outside the clock window in shift
     - Chains that enter in group 3 and leave from group 0 put scan-port
       registers 600 ps (FF) to 1.4 ns (SS) apart, which fails the port clock
       check in shift.
     - serious
     - Each chain starts and ends in group 0, with one lockup latch at the
       single 0-to-3 crossing. Functional ports are not port paths in the test
       modes.
     - not yet covered
   * - R11
     - State beats do not fit the state SRAM port
     - A 512-bit beat holds eight 64-bit words but the SRAM writes one word a
       cycle, so 28 of the 32 words of a state burst would be lost.
     - minor
     - A 512-bit gather and scatter register. The state section goes first and
       the AXI port waits for it.
     - not yet covered
   * - R12
     - Padding carries stale SRAM contents
     - 100 state words leave words 100 to 127 from an earlier context in the
       image and its CRC, which gate simulation from random memory cannot
       predict.
     - minor
     - Padding is sent as zeros.
     - not yet covered
   * - R13
     - An aborted save keeps an older valid header
     - A save to X completes, a later save to X is reset partway, and a
       restore from X then loads a mix of old and new data.
     - minor
     - Every save first writes a cleared header and waits for its response.
     - not yet covered
   * - R14
     - A transfer completes on the edge where a reset arrives
     - Reset falls just before an edge with valid and ready both high. The
       sender counts the word while the capture register clears.
     - minor
     - Ready and valid outputs are gated by the asynchronously asserted reset
       (the AXI port excepted, see R18).
     - not yet covered
   * - R15
     - Restore drain overlaps the fill of its own buffer
     - Draining each burst as soon as it completes, at a 127-cycle round trip,
       slot s is written in macro cycles F to F+255 and read from about F+4 to
       F+259. One buffer is written and read in the same cycle for about 250
       cycles of every slot, and a single-port macro cannot do both.
     - serious
     - A slot is drained only once all 256 lines have landed, and R beats win
       the macro port. The AR for burst b of slot s+2 still waits only for
       burst b of slot s to be read out. Slot s is then written in F to F+255
       and read in F+256 to F+511 while slot s+1 fills the other buffer, and
       slot s+2 lands from F+512, so a slot still takes 256 cycles.
     - not yet covered
   * - R16
     - W stall at a save buffer turnaround
     - The refill reads of slot s+2 have been sent (the tile buffer has no
       ready) with four drain reads of slot s left, and ``axi_wready`` falls.
       The drain stops for lack of credits while refill data keeps landing, so
       refill writes collide with undrained lines.
     - serious
     - Refill writes win the macro port. The first refill read is decided only
       when the stager holds at least as many W credits as drain reads are
       left, so every remaining drain read goes before the first refill write.
       With an 8-beat W FIFO, four credits are in hand at full rate, which is
       exactly the four needed.
     - not yet covered
   * - R17
     - Fold queue overflows or deadlocks when read bursts complete out of order
     - With N = 32, the burst of ID 0 completes last of 32. If every completed
       burst's CRC moves into the fold queue, which folds in address order, the
       queue must hold 31 values waiting for ID 0. A short queue overflows, and
       one that pushes back deadlocks.
     - serious
     - A burst's final CRC stays in its tracker entry until the entry retires.
       The queue holds only bursts retired while their last beat's CRC is still
       in the pipeline, so its depth is the pipeline depth (two).
     - not yet covered
   * - R18
     - Reset gating of AXI valid and ready
     - A core reset arrives with an AW presented but not accepted and 20 bursts
       outstanding. The gating withdraws ``axi_awvalid``, which AXI forbids,
       and holds ``axi_bready`` and ``axi_rready`` low, so the responses the
       port waits for after the reset never pass and the core stays in reset.
     - serious
     - The AXI port is exempt from the gating. It keeps a pending valid and its
       payload until accepted, counts it, and keeps both response readies high
       while it finishes.
     - not yet covered
   * - R19
     - Re-allocation overwrites the routing fields of a registered last beat
     - At a round trip of 4N - 1, the last R beat of entry 5 arrives in cycle c
       and entry 5 is allocated again in c. The beat is looked up from the R
       port register in c+1 and reads the new burst's destination, so its line
       lands in the wrong place.
     - serious
     - The routing fields of an allocated entry are written one cycle after
       the allocation, from the AR address output register.
     - not yet covered
   * - R20
     - A section with no words cannot be signalled
     - When ``last`` marks the final word, a context with no state words (or no
       binning entries) has no transfer to carry ``last``, and the save waits
       for that section forever.
     - serious
     - A closing transfer with ``last`` set carries no word. A section with no
       words is that transfer alone.
     - not yet covered
