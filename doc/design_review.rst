===========================
Zouerat-PSS design review
===========================

Every fault below was shown with a concrete failing case, and the design was
changed to fix it unless the row says that the design already handled it. Rows
R1 to R14 came from the review of the first design, and rows R15 to R20 from
working that design out in detail for *Zouerat-PSS specification*. Rows R21 to
R23 came from the first bench runs and the first synthesis, and R24 from
checking the RTL against *Zouerat-PSS interface*. Rows R25, R26 and R27 are
cases 4, 5 and 6 of the second review of the plan, and R28 came from a bench
case of an APB reset in the access phase of a write.

The last column names what covers each fault. Bench runs are named by their
plusarg (for example ``test=restore_stress``), Murphi checks by their target in
``make model``, and flow checks by their script. A row names a run only where
the run sets up the failing case and checks its outcome.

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
     - ``scripts/check_floorplan.tcl``, items staging_row, north_macros and
       macro_legality (macros inside the core, no overlap)
   * - R2
     - Tracker loop longer than the round trip
     - At N = 32 and a 127-cycle round trip, registered responses and a
       registered retire make the loop 129 to 130 cycles, so a slot takes 258
       to 260 cycles.
     - serious
     - Responses go from the pins into retire and allocate, the freed entry is
       reused in the response cycle and its address register loads then, and
       CRC results stay out of the loop (see R17 and R19).
     - ``test=workload`` and ``test=restore`` at a round trip of 4N - 1 = 63
       cycles, each failing above 256 cycles a slot (both measure 256.00)
   * - R3
     - Restore ping-pong cannot hide the round trip
     - With slot 2's reads waiting for the whole drain of slot 0, slot 0's last
       beat lands at 382, its drain ends at 638 and slot 2 cannot start before
       639, about 320 cycles a slot.
     - serious
     - The AR for burst b of slot s+2 waits only until lines 4b to 4b+3 of slot
       s have been read out. The drain of each burst as it completes, first
       proposed here, was replaced (see R15).
     - ``test=restore`` (256 cycles a slot at a 63-cycle round trip) and
       ``test=restore_stress`` (``tbuf_wr_ready`` low for 150 and 300 cycles,
       every line checked)
   * - R4
     - No spare cycle at the save buffer turnaround
     - The eight single-port macros are busy every cycle, and a refill asked
       for only after the drain arrives four or more cycles late, giving 258
       cycles a slot.
     - serious
     - The next slot's tile-buffer reads are sent early by the read latency, so
       the first refill write lands in the cycle after the last drain read. A
       W FIFO absorbs a W stall, with the credit rule of R16 and the depth of
       R21.
     - ``test=workload`` (256 cycles a slot) and ``test=save_stress`` (W stall
       at every turnaround)
   * - R5
     - Freeze released before the tile is restored
     - One slot at a round trip of 100: every CRC matches near cycle 358 but
       the last line reaches ``tbuf_wr`` near 616, so the pipeline runs 257
       cycles on a half-written tile.
     - serious
     - The freeze falls only when every CRC matched and the last ``tbuf_wr``
       line and both closing transfers have been accepted.
     - The bench's freeze monitor in every restore run, which fails if the
       freeze falls before the last ``tbuf_wr`` line and both closing transfers;
       the stalls of ``test=restore_stress`` exercise it most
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
     - ``test=core_reset_save`` (reset two beats into a W burst with half the
       entries outstanding, reset with tile bursts outstanding, each followed by
       a new operation) and ``test=core_reset_restore`` (reset inside a read
       burst with most entries outstanding); Murphi ``tracker_messages`` (core
       reset at any point)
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
     - ``test=core_reset_restore`` (freeze, ``stage_error`` and RESET_ABORT
       after a reset in mid-restore) and ``test=core_reset_save`` (save to a new
       base right after a reset, image checked)
   * - R8
     - Group roots switch clocks on ``scan_en`` edges
     - At SS group 3's delayed clock is high from 1.4 to 3.4 ns. ``scan_en``
       rising at 2.5 ns gives a quarter of the flops an extra edge, and every
       chain slips one bit.
     - serious
     - ``scan_en`` changes only while ``scan_clk`` is held low for a full
       period on each side (*Zouerat-PSS interface*, section Test modes).
     - ``make scan-shift`` (``scripts/scan_shift.sh``) on the placed netlist
       with the delay cells at their slow and fast delays: shift, capture and
       shift again with ``scan_en`` changed only under a low ``scan_clk``,
       counting every root's edges and checking the capture unload. The
       same run with ``scan_en`` raised while the delayed clocks are high
       fails with an extra edge on roots 1 to 3.
   * - R9
     - One clock root per unit breaks the 30% group cap
     - The tile stager alone holds about 3,150 of 10,000 to 11,000 flops, 29 to
       33%.
     - serious
     - Roots are assigned by register group, with one clock input for each
       group a unit uses. The split is fixed from the first synthesis counts.
     - Scan report of ``flow/scan.tcl`` (largest group 28.0%) and item
       shift_groups of ``scripts/check_floorplan.tcl`` (at most 30%)
   * - R10
     - Scan-port registers outside the clock window in shift
     - Chains that enter in group 3 and leave from group 0 put scan-port
       registers 600 ps (FF) to 1.4 ns (SS) apart, which fails the port clock
       check in shift.
     - serious
     - Each chain starts and ends in group 0. It runs groups 0, 1, 2 and 3
       with a lockup latch at each crossing and ends in a tail of four group 0
       flops. Functional ports are not port paths in the test modes.
     - Chains built by ``flow/scan.tcl`` and kept in that group order by
       ``flow/stitch.tcl``. Item scan_chains of ``scripts/check_floorplan.tcl``
       checks that each chain runs from ``scan_in[k]`` to ``scan_out[k]``
       within 5% balance, in the order 0 L 1 L 2 L 3 0 with each latch on the
       group it follows. ``make scan-shift`` recovers every chain from the
       netlist and fails on the same order or on an APB register at a chain
       end. The shift SDC budgets the scan ports against the group 0
       root's generated clock, and the sign-off run on the third routing
       attempt has no scan-port miss in shift (the run record *Third attempt at routing*).
   * - R11
     - State beats do not fit the state SRAM port
     - A 512-bit beat holds eight 64-bit words but the SRAM writes one word a
       cycle, so 28 of the 32 words of a state burst would be lost.
     - minor
     - A 512-bit gather and scatter register. The state section goes first and
       the AXI port waits for it.
     - ``test=sizes`` (0, 1, 100 and 128 words, saved and restored) and
       ``test=restore_stress`` (``state_out`` ready low 40% and 70% of
       cycles)
   * - R12
     - Padding carries stale SRAM contents
     - 100 state words leave words 100 to 127 from an earlier context in the
       image and its CRC, which gate simulation from random memory cannot
       predict.
     - minor
     - Padding is sent as zeros.
     - ``test=sizes`` and ``test=save_stress``, which compare every beat of
       the saved state and binning sections, padding included, and recompute
       each CRC from memory
   * - R13
     - An aborted save keeps an older valid header
     - A save to X completes, a later save to X is reset partway, and a
       restore from X then loads a mix of old and new data.
     - minor
     - Every save first writes a cleared header and waits for its response.
     - ``test=core_reset_save`` (a complete save to one base, a second save
       there cut off by a core reset, then a restore that must end with
       BAD_HEADER and write no tile line); Murphi ``tracker_messages``
       (invariant "older valid header never over new data")
   * - R14
     - A transfer completes on the edge where a reset arrives
     - Reset falls just before an edge with valid and ready both high. The
       sender counts the word while the capture register clears.
     - minor
     - Ready and valid outputs were gated by the asynchronously asserted reset
       (the AXI port excepted, see R18). Since R28 they are gated by the
       clocked reset copy, and the capture register takes a word that
       completes at the first edge.
     - ``test=core_reset_save`` and ``test=core_reset_restore`` (resets in
       the cycle of an accepted state word and of an accepted tile line); the
       bench checks every gated valid and ready output low while
       ``core_rst_n`` is low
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
     - ``test=restore`` and ``test=restore_stress`` (every ``tbuf_wr`` line
       checked, interleaved and reordered R data, long ``tbuf_wr_ready``
       stalls)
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
       With the 10-entry W FIFO of R21, four credits are in hand at full rate,
       and the refill also counts the credit returned in its own cycle.
     - ``test=save_stress`` (``axi_wready`` low for four cycles from beat 249
       of every slot, at least 12 stall cycles, image checked)
   * - R17
     - Fold queue overflows or deadlocks when read bursts complete out of order
     - With N = 32, the burst of ID 0 completes last of 32. If every completed
       burst's CRC moves into the fold queue, which folds in address order, the
       queue must hold 31 values waiting for ID 0. A short queue overflows, and
       one that pushes back deadlocks.
     - serious
     - A burst's final CRC stays in its tracker entry until the entry retires,
       and the queue is filled only at retirement, in address order. A burst
       whose last beat's CRC is still in the pipeline waits in its slot for it.
       A slot is popped at most four cycles after its burst retires, one a
       cycle, so at most three are live at a push and four slots are enough.
     - ``test=restore_stress`` (ID 0 held until all 16 entries are
       outstanding and the others complete, image restored); Murphi
       ``crc_pipeline``, ``crc_pipeline_wide`` and the fault ``fold_overflow``.
       The Murphi model pushes a retiring burst into the queue in its
       retirement cycle with two or three slots, while the RTL pushes a cycle
       later into four slots, so the model does not check the RTL's queue
       depth.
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
     - ``test=core_reset_save`` and ``test=core_reset_restore`` (the bench
       checks ``axi_bready`` and ``axi_rready`` high during a core reset, and
       the memory model checks every AW, W and AR valid held with a stable
       payload); Murphi ``tracker_messages``
   * - R19
     - Re-allocation overwrites the routing fields of a registered last beat
     - At a round trip of 4N - 1, the last R beat of entry 5 arrives in cycle c
       and entry 5 is allocated again in c. The beat is looked up from the R
       port register in c+1 and reads the new burst's destination, so its line
       lands in the wrong place.
     - serious
     - The routing fields of an allocated entry are written one cycle after
       the allocation, from the AR address output register.
     - ``test=restore`` (every entry reallocated in the cycle of its last R
       beat at a 63-cycle round trip, every ``tbuf_wr`` line checked); the CRC
       side by Murphi ``crc_pipeline`` and the fault ``late_steer``
   * - R20
     - A section with no words cannot be signalled
     - When ``last`` marks the final word, a context with no state words (or no
       binning entries) has no transfer to carry ``last``, and the save waits
       for that section forever.
     - serious
     - A closing transfer with ``last`` set carries no word. A section with no
       words is that transfer alone.
     - ``test=sizes`` (a context with no state words and no binning entries,
       saved and restored) and ``test=save_stress`` (the same under
       back-pressure)
   * - R21
     - W FIFO one credit short at the save turnaround
     - With 8 entries the first bench run measured 256.46 cycles a tile slot on
       a save. About six credits are always on their way from the drain read to
       the FIFO's head register and back, so the stager held too few for the
       four drain reads left at a turnaround and the refill waited.
     - serious
     - The W FIFO and the stager's initial credits went from 8 to 10 entries
       (1,024 flops). The save then measures 256.00 cycles a slot.
     - ``test=workload``, which fails above 256 cycles a slot
   * - R22
     - Instance count far above the target at N = 32
     - The first synthesis at N = 32 gave 70,095 cells, while N is to bring
       the placed count nearest 50,000 instances.
     - minor
     - N set to 16, the bottom of its range, which gave 65,471 cells. Full rate
       now needs round trips of at most 63 cycles.
     - ``test=workload`` and ``test=restore`` at a 63-cycle round trip. The cell
       count is read from the synthesis log, with no limit checked.
   * - R23
     - Shift groups over the 30% cap after the first synthesis
     - Counted on the first netlist with the stager slices, two W FIFO halves
       and the engine control as units, groups 2 and 3 held 30.8% each, and no
       other assignment of those pieces fitted.
     - serious
     - The W data path was cut into four 128-bit clock lanes, and stager slice
       0 moved to group 0. The scan report now gives 21.2%, 28.0%, 24.1% and
       26.7%.
     - Scan report of ``flow/scan.tcl`` and item shift_groups of
       ``scripts/check_floorplan.tcl``
   * - R24
     - Error on the last B response can let the full header go
     - A save's last data burst gets SLVERR. Its B retires the head at the pins
       in cycle b and the tracker reads empty in b+1, where the engine decides
       between the full header and the end. The error flag is registered twice
       behind the response and is set only at the end of b+2, so the engine
       writes the valid header over data that failed. The same holds for an
       error B one cycle before the last one, and for an error B on the full
       header itself, after which the save ended with OK. Found by reading the
       RTL.
     - serious
     - The engine decides on the full header, and on the result after the full
       header, only after the tracker has been empty for three cycles, so the
       last response's error flag has landed. ``stage_done`` comes 7 cycles
       after the last burst retires, with or without a full header.
     - ``test=errors``: SLVERR on the last data burst, DECERR on the one before,
       a late SLVERR on the one before answered last, and SLVERR on the cleared
       header, each over a valid image, where no valid header may follow; and
       SLVERR and DECERR on the full header's B, which must end with AXI_ERROR
       and ``ERROR_ADDR`` at the image base.
   * - R25
     - A stage request must use the current registers (case 4)
     - ENABLE is written just before a save request that comes in the cycle
       before the ``stage_done`` of a refused save. The acknowledge of the
       refused save's load is still high when the new load starts, so a core
       that raised its request at once would capture the old snapshot and end
       with NO_CONFIG.
     - serious
     - Already handled. The register file takes the snapshot when the
       synchronized request arrives, and the drain monitor raises a new
       request only after the previous acknowledge has fallen.
     - ``test=control``: ENABLE written last before a save that must end with
       BAD_SLOT_COUNT, and 24 back-to-back loads with DRAIN_TIMEOUT at 40 and
       the ENABLE write moved one cycle at a time. Every second request behind
       a completed write must end with DRAIN_TIMEOUT 42 cycles after it (11
       requests, 7 of them behind a first load that missed the write). With the
       request raised before the old acknowledge falls, 6 of them fail.
   * - R26
     - APB reset during the configuration crossing (case 5)
     - An APB reset lands while the acknowledge is high and before the core has
       captured the snapshot, which it samples without a synchronizer. A reset
       on the snapshot register changes its bits under the core, which can take
       a mix of the old configuration and the defaults, for example the old
       ENABLE with a cleared ``IMAGE_BASE``.
     - serious
     - Fixed. The snapshot register has no reset, while the acknowledge still
       has one, so a load that was not acknowledged before the reset gets the
       defaults (NO_CONFIG) or times out.
     - ``test=apb_reset``: an APB reset at each of 30 cycles after a save
       request, with a prompt and a late drain point. Each save must end with
       NO_CONFIG, DRAIN_TIMEOUT or a complete image of the configuration written
       before the reset (12 complete saves and 18 NO_CONFIG, then 13
       DRAIN_TIMEOUT and 17 NO_CONFIG). This covers the outcomes only. A
       zero-delay simulation samples every bit on one edge and cannot show a
       mixed capture, and the run also passes with the reset put back on the
       snapshot, so the fix itself is not covered by a test.
   * - R27
     - Restore fill and drain in one single-port buffer during a
       ``tbuf_wr_ready`` stall (case 6)
     - At an 8-cycle round trip the AR gate lets slot s + 2 land in buffer
       s % 2 while ``tbuf_wr_ready`` holds the drain of slot s there. A drain
       read in the cycle of a write, or a write to a line not yet read out,
       sends a wrong line to the tile buffer. The same state also costs rate.
       At a 63-cycle round trip one cycle of ``tbuf_wr_ready`` low in slot 0
       of a 16-slot restore delays the drain of slot s, the first beats of
       slot s + 2 land in its buffer, and the drain then gets only the cycles
       between beats while the gate paces slot s + 2 by that drain. Slot 0
       took 509 cycles and every later slot about 443 (476 at a 20-cycle
       round trip, 447 with 2% random stalls), with no line lost.
     - serious
     - Lines: writes win the macro port and the drain waits for that cycle,
       the AR for burst b of slot s + 2 waits until lines 4b to 4b + 3 of slot
       s have been read (R3), and the landed count of a buffer runs past 256
       until the old slot's last line is read. Rate: the stager pauses R with
       a registered signal while slot s + 1 has landed (counted from 253
       lines, for the three beats still accepted before the pause reaches the
       pins) and the drain of slot s has more than 3 lines left or its last
       reads are not yet sure to issue, so the next slot lands just behind the
       last read. A seventh drain place (the transport register, which keeps
       a line that meets a full west skid FIFO) makes the last three reads
       sure at full rate. A stall of k cycles costs k
       cycles (257 then 256 for one cycle, 556 then 256 for 300, 4,096 plus
       the stall cycles with 2% random stalls from seeds 1 to 12). From
       about 40 tracker entries, reads answered newest first let slot s + 2
       take the port from the drain of slot s while slot s + 1 was still
       landing (320 cycles for slot 0 at 64 entries, 262.64 a slot from slot
       2 on at 60). From 32 entries the engine's slot rule holds the AR of
       slot s + 2 back behind the last beats of slot s + 1 once a burst has
       completed ahead of the slot before it (256 a slot from slot 2 on at
       40 to 64). A memory that sends the first beats of every burst at once
       and the last one exactly at the round trip still loses rate in the
       first slots from 32 entries (57 entries: 337 cycles for slot 0, 256
       from slot 5; 64 entries: 256 from slot 11).
     - ``test=short_round_trip``: a restore at an 8-cycle round trip with
       ``tbuf_wr_ready`` low around slot boundaries and for 400 offers of slot
       0 line 40 and slot 1 line 100, every ``tbuf_wr`` line checked. A monitor
       bound into the stager in a scratch build counted 3,494 cycles with a
       write into a buffer still draining, 52 of them during a stall, and 3,453
       drain reads that waited for a write. With the write priority taken out
       of the drain decision the run fails at slot 2 line 250.
       ``test=restore_stress``: 16-slot restores at an exact 63-cycle round
       trip with ``tbuf_wr_ready`` low for one cycle, for the first 300 cycles
       and in 2% of cycles, each slot timed at the ``tbuf_wr`` port (failed
       at 494 cycles for slot 0 before the pause, and by 2 to 6 cycles at 2%
       from seeds 2, 3, 4 and 8 while the pause ended on the line count
       alone). ``make restore-rate``: the
       same bench at 57 to 64 entries with reads answered newest first.
   * - R28
     - A write refused at the APB port by an APB reset takes effect
     - ``presetn`` falls in the access phase of a write of 1 to ``COMMAND``
       while the freeze and ``stage_error`` are held. ``apb_pready`` falls at
       once with the asynchronously asserted level, so the transfer does not
       complete at the next edge and the master drops it, but the register
       file takes the reset from the clocked copy one edge later and carries
       the RELEASE out at that edge. The freeze and ``stage_error`` fell three
       ``core_clk`` edges later in every case. The stream outputs had the
       same one-edge gap between port and core logic after ``core_rst_n``
       falls.
     - minor
     - Fixed. Every gated valid and ready output (``apb_pready``,
       ``state_in_ready``, ``state_out_valid``, ``bin_in_ready``,
       ``bin_out_valid``, ``tbuf_rd_req``, ``tbuf_wr_valid``) is ANDed with
       the clocked reset copy instead, so port and logic agree at every edge,
       and no asynchronously asserted level reaches a port or a register's
       D pin (``make reset-paths``). A transfer that completes at the first
       edge after the reset input falls is carried out.
     - ``test=apb_reset``: a RELEASE with ``presetn`` falling at six points of
       the access phase and low for 2 to 6 ``pclk`` cycles, and five kept
       transfers through a two-cycle reset. The outcome accepted follows what
       the master saw at the edge: a refused write must leave the freeze and
       ``stage_error`` high, a completed one must release them at the third
       ``core_clk`` edge. Before the fix 33 of the 35 cases failed.

Scan stagger proposal
=====================

The proposal in *Scan stagger on one delay line* (chains in rising group
order, a lockup latch at each group crossing, group taps from one serial
delay line) was read against *Zouerat-PSS requirements*, the plan and this
project's documents before anything was built, with its figures recomputed on
the third routing attempt's extracted database. Its revision, which answers
rows S1 to S10 with figures from the seventh routing attempt, was then read
in the same way, and its budgets were recomputed from its own tables. The
State column gives the outcome of that second reading, and rows S11 to S14
are new. The verdict on the revision is accept with changes, and S11 must be
fixed before the build. The rework has since been built through the clock
tree stage, and the State column of rows S9 and S11 to S14 gives what that
build changed.

.. list-table::
   :header-rows: 1
   :widths: 5 45 12 38

   * - Row
     - Finding
     - Severity
     - State
   * - S1
     - FF spacing meets 200 ps only with clock reconvergence pessimism removed
       at the taps: the 2 to 3 step reads 285.0 ps with it and 147.7 ps
       without. Without it a step needs 11 cells, which breaks the scan_en
       rule by 268 ps at SS. The plan's revision supports the CRPR reading,
       the specification and the clock report do not yet.
     - must fix before build
     - Answered in the revision. Recomputed from its step and branch tables,
       the judged spacing at FF is 279.0, 282.5 and 299.5 ps with the credit
       at tap k, and 265.4, 207.0 and 162.1 ps without it. The reading in the
       specification and the three figures in the clock report are still to
       be written, and must land with the line.
   * - S2
     - ``constraints/shift.sdc`` holds ``scan_en`` at 1 at the port, and
       OpenSTA passes no rising edge through a clock gate with SE at 1, so a
       plain session clocks only 4,525 of 19,776 scan flops. The flow's hold
       repair and the clock report move the constant to the shift mux
       selects.
     - must fix before build
     - Answered in the revision. Sign-off reads a Liberty copy without the
       clock gate condition and clocks all 19,868 register clock pins with
       the SDC as written, and the scripts that judge shift timing move the
       constant. Two other readers of the shift SDC do not, see S14.
   * - S3
     - ``scan_out`` from group 3 breaks the interface rule that every register
       on a scan port is in group 0, and shrinks the common strobe window to
       about 2 ns. A short group 0 tail after group 3 keeps the ports in
       group 0 (about 0.8 ns setup at SS, at least 1.0 ns hold at FF).
     - must fix before build
     - Answered in the revision. Recomputed from its tables, the crossing
       from group 3 into the tail has +0.64 ns of setup at SS and +1.07 ns of
       hold at FF.
   * - S4
     - ``flow/stitch.tcl`` cuts and walks its bands by x. Chain hops total
       503 mm, 497 mm of it in y, so the proposal's band geometry does not
       hold.
     - must fix before build
     - Answered in the revision. The restitch cuts by y and walks by x, and
       gives 76.8 mm of chain wire on the seventh attempt's placement.
   * - S5
     - The shift simulation checks the scan_en rule with 0.81 ns of margin
       where the layout has 0.47 ns (no root delay, no derate), and lowers
       scan_en 5.5 ns after the last fall rather than 4.0 ns.
     - must fix before build
     - Answered in the revision. The slow case folds the root buffer and the
       late derate into a 131 ps fall, so tap 3 falls 3,537 ps after the pin
       and the bench keeps 463 ps where the layout has 477 ps. ``scan_en``
       changes exactly 4.0 ns after the last fall, in both directions.
   * - S6
     - APB registers can be chain heads (``scan_in[13]`` and ``[14]`` today),
       and the proposed east-end start moves heads toward the APB corner.
     - must fix before build
     - Answered in the revision. The head and all four tail flops are taken
       from group 0 flops off the APB clock, and the scan netlist check fails
       a chain that starts or ends on one.
   * - S7
     - At SS group 2's falling edge lands on group 0's next rising edge, and
       group 3's falls 76 to 311 ps after group 1's rise (estimated).
     - note
     - Answered as a reading. Falls are printed and not judged, which the
       specification must state beside the spacing rule. The revision lists
       only the overlaps of groups that are not adjacent. At SS with derates
       the last fall of group 3 (5,878 ps) also comes 84 ps before the next
       rise of group 2 (5,962 ps).
   * - S8
     - The latch hold figures pair the rising clock-to-output with the falling
       hold time (+1.02 ns at SS where matched pairs give about +1.05 ns).
     - note
     - Answered, no change needed. The latch holds recompute to +1.01,
       +1.09 and +1.15 ns at SS and +1.48, +1.50 and +1.51 ns at FF.
   * - S9
     - The OpenSTA two-tap CRPR check behind the proposal has no record. A
       separate small netlist reproduces it (29.17 ps credited at tap 1).
     - note
     - Built as ``tests/tap_crpr.v`` and ``scripts/tap_crpr.tcl``, with the
       pass rule of S12. It passes at SS and FF, crediting 132.54 and
       60.06 ps at tap 1, and fails with a separate line for each root
       (2.39 and 1.30 ps).
   * - S10
     - *Zouerat-PSS interface* gives the scan port budget as 1.6 ns while the
       shift SDC uses 1.0 ns.
     - note
     - Answered in the revision. The interface is to change to 1.0 ns, which
       the shift SDC and *Zouerat-PSS integration notes* already use. The
       scan ports then keep 2.85 ns inside the block.
   * - S11
     - The line moves out of the roots into ``u_shift_line``, but
       ``flow/place.tcl`` and ``flow/cts_structure.tcl`` still find the delay
       cells and the scan clock pins by the prefix ``u_clk_group``, and the
       proposal changes neither. Global placement stops with "no shift delay
       cell found under u_clk_group*", so CI fails. With that check mended
       alone, ``place_clock_roots`` moves only ``u_clk_group`` and
       ``u_apb_clock_mux`` cells to the root site and ``clock_mux_pins``
       moves only their pins onto ``scan_clk_roots``. The line is then not
       held against removal, stays where global placement left it, and is fed
       from the ``scan_clk`` port buffer instead of the root buffer. Tap 0 is
       no longer on the line, the paths of groups 0 and 1 (and of group 3 and
       the tail) part at the port, and the figures taken from the root buffer
       output (the 13.6 and 24.4 ps credits, the 3,523 ps fall of tap 3) do
       not describe the layout.
     - must fix before build
     - Fixed. ``flow/place.tcl`` holds the 27 cells of ``u_shift_line``,
       ``flow/cts_structure.tcl`` moves them to the root site and feeds the
       line from the ``scan_clk`` root buffer with the roots, and the proposal
       names both. The scan netlist check finds 27 cells in series with the
       roots tapped after 0, 9, 18 and 27 cells at the tree stage, where the
       clock report credits 30.3 ps (SS) and 18.0 ps (FF) at tap 0, the root
       buffer output.
   * - S12
     - The two-tap check reads the hold of a latch path, which launches on the
       falling edge at tap 1 and captures on the rising one, and passes when
       the credit equals the late minus early arrival at tap 1 within 0.1 ps,
       without naming the edge. From the proposal's step table the two edges
       differ by 5.6 ps a step at FF (61.9 against 67.5 ps) and 10.1 ps at SS
       (137.7 against 147.8 ps), and the judged spacing uses the rising
       credit. The check can pass or fail on the edge chosen, and never
       exercises the rise-to-rise credit that the spacing rests on.
     - note
     - Fixed. The check times setup and hold of a flop-to-flop path between
       the roots and passes only if their credit equals the rising spread at
       tap 1. The latch path must credit one of the two spreads and no more
       than the smaller. OpenSTA credits the rising spread on all three
       (132.54 ps at SS, where the falling spread is 147.23 ps).
   * - S13
     - Two files that describe the chains are missing from the proposal's
       list of changes. *Zouerat-PSS integration notes*, sections Chains and
       Shift groups, give one lockup latch a chain, the order 0, 3, 2, 1, 0
       with four group 0 flops at ``scan_in``, and delay lines of 7 + 1,
       14 + 2 and 21 + 3 cells. The latch allowance in
       ``signoff/zouerat_pss.toml`` gives as its reason a single latch at the
       crossing from group 0 into group 3. All of these are wrong after the
       change.
     - note
     - Fixed. Both sections of the integration notes and the latch
       allowance's reason describe three latches a chain, the order 0, 1, 2,
       3 with a group 0 tail, and the shared line.
   * - S14
     - The proposal says every flow script that reads shift timing moves the
       ``scan_en`` constant, but ``flow/views.tcl`` and
       ``scripts/ir_map.tcl`` read the shift SDC as written. In
       ``views.tcl`` the scan port budgets of the hand-off shift SDC take
       their reference register from ``at_mean_arrival``, which then sees a
       rising edge at only 4,605 of the 19,868 register clock pins. The
       reference is chosen from the registers that no clock gate reaches,
       while sign-off chooses it from all of group 0. The effect on the shift
       power of ``ir_map.tcl`` was not checked.
     - note
     - ``flow/views.tcl`` fixed. It moves the constant while it reads the
       shift SDC and puts it back before writing, and at the tree stage the
       scan ports' reference register changes from ``cfg_ack_sync`` to a
       gated group 0 register. ``scripts/ir_map.tcl`` is unchanged and its
       shift power was not checked.
