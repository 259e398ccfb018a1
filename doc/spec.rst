==========================
Zouerat-PSS specification
==========================

Zouerat-PSS is the draw-boundary preemption state streamer of one graphics
pipeline. On a save it lets the sixteen fixed-function stages drain to the next
batch boundary, freezes them, and streams their state, the binning lists and the
partial tile's color and depth into a save image in memory. A restore reads the
image back along the same path, checks a CRC-32 for every section, and releases
the freeze only when everything has been written back and every CRC matched.

The block is one flat level, ``zouerat_pss``, in ASAP7, with 11 SRAM macros and
about 80,000 placed instances. The core clock runs at 1.06 GHz (0.943 ns), the
APB register file has its own 200 MHz clock, and scan runs at 250 MHz. The chip
has four pipelines, so four copies of the block sit on the die, each beside its
tile buffer. Ports, registers and the rules seen from outside are in
*Zouerat-PSS interface*. This document explains how the block works and derives
its sizes.


Operation
=========

Save
----

A save starts with a one-cycle pulse on ``stage_save_req`` while the block is
idle. The block first loads its configuration from the register file (image
base, slot count, drain timeout). It then waits for the drain point, which is
the first cycle in which every stage reports that the boundary token has passed
it and every stage is idle. The freeze follows one cycle after the registered
flags show the drain point.

After the freeze, three things run at the same time:

* The stages send their state words on ``state_in`` and their binning entries
  on ``bin_in``. State capture and the binning packer hold them in their SRAMs.
* The tile stager reads the tile slots from the tile buffer, slot s into staging
  buffer s mod 2.
* The stream engine writes the image over AXI. It writes the header first with
  every byte zero and waits for that write response. It then writes the state
  section (once it has been received), the binning section (once received) and
  the tile slots 0 to SLOTS-1, every burst in address order.

When every data burst has an OKAY response, the engine writes the full header
with its valid word. The save ends with ``stage_done`` when that write is
answered. The freeze stays high after a save. Software releases it, or a later
restore releases it when that restore passes.

The cleared header is there for one reason. A save to an address that already
holds a valid image should not leave that old valid header in front of new,
partial data, so the old header is overwritten before any data burst is sent.
An error response on the cleared header does not stop the save, though. A save
that is then cut off can leave the old valid header in front of new data, and
a restore of that image fails its CRC check.

Restore
-------

A restore starts with a pulse on ``stage_restore_req`` while idle. The
configuration is loaded for the image base, and the freeze rises in the next
cycle (if it is not already high), about 20 cycles after the request. We raise
it only after the load so that a restore refused for ENABLE = 0 leaves the
stages as they were. The engine reads the header and checks it. It then reads the
state section, the binning section and the tile slots in address order. State
words go out on ``state_out``, binning entries on ``bin_out`` and tile lines on
``tbuf_wr``, each in its original order. Every section's CRC is compared with
the header.

The freeze falls only when every CRC matched, no response was an error, and the
last ``tbuf_wr`` line and the closing transfers of ``state_out`` and ``bin_out``
have been accepted. Otherwise the freeze stays high and ``stage_error`` is set.
Once the header has passed its checks, a restore reads and delivers every
section even after an error response or a CRC mismatch, so the stages always see
complete sections, and the result is decided at the end.

Throughput
----------

At full rate the block moves one 512-bit beat a cycle at the AXI port in either
direction. A tile slot is 16 KB, or 256 beats, so a slot takes 256 cycles. The
testbench measures this in steady state as ``save_tile_cycles`` and
``restore_tile_cycles``. Both are 256.00 with every memory round trip at the
largest value the write tracker covers (4N - 1 = 63 cycles at N = 16, see
`Write tracker`_).

A save of the largest image (16 slots, 128 state words, 200 binning entries)
writes 1 cleared header burst, 4 state bursts, 13 binning bursts, 1024 tile
bursts and the final header, 1043 bursts in all.


Units and pipelines
===================

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Unit (module)
     - Job
     - Memories
   * - Drain monitor (``pss_drain_monitor``)
     - Follows the token through the 16 stage ports, declares the drain point,
       drives the freeze, sequences every operation, owns the three clock
       domain crossings on the core side
     - none
   * - State capture (``pss_state_capture``)
     - Takes up to 128 words of 64 bits, offers them as 16 beats, and on a
       restore scatters beats back into words
     - one ``fakeram7_128x64``
   * - Binning packer (``pss_bin_packer``)
     - Packs 128-bit entries four to a 512-bit line, and unpacks them on a
       restore
     - two ``fakeram7_64x256`` side by side
   * - Tile stager (``pss_tile_stager``)
     - Ping-pong staging between the tile buffer and the stream engine, with a
       bank mux after every staging read
     - eight ``fakeram_256x128``
   * - Stream engine (``pss_stream_engine``)
     - Image addresses, AXI master, W FIFO, CRC network (``pss_crc_beat``,
       ``pss_crc_advance``), header build and check
     - none
   * - Write tracker (``pss_write_tracker``)
     - One entry for each outstanding 256-byte burst, both directions
     - none (flops)
   * - Register file (``pss_apb_regs``)
     - APB slave on ``pclk``, configuration, status and interrupt
     - none

Each staging buffer is four 256x128 macros side by side. Slice k of a line is
bits 128k+127 to 128k, held in macros A_k (buffer A, even slots) and B_k
(buffer B, odd slots), which ``pss_stage_slice`` groups with their bank mux
register. One line is one address in all four macros, and a buffer
holds one slot of 256 lines.

Every SRAM sits behind a wrapper that registers its inputs. We count a macro
access in the cycle whose closing edge the macro latches it on, so a request
that loads a wrapper register at the end of cycle i is a macro access in cycle
i+1, and its read data is in the bank mux register at the end of cycle i+2.

Save tile path
--------------

A tile-buffer read decided in cycle c-1 is at the ``tbuf_rd`` pins in cycle c.
Its data returns in cycle c+2 into the port register, reaches the wrapper
register at the end of c+3, and is written into the macro in cycle c+4.

A drain read decided in cycle i is a macro access in cycle i+1. The line goes
through the bank mux register (end of i+2) and the transport register (end of
i+3) into a W FIFO entry at the east edge (end of i+4). The FIFO moves its
oldest line into a head register ahead of use (end of i+5), so that the 10:1
entry select and the section select sit in different cycles, and the line
reaches the W port register at the end of i+6. It is at the ``axi_wdata`` pins
in cycle i+7 at the earliest. Header, state and binning beats enter the W port
register from their own sources, and tile beats follow from the W FIFO once the
binning section has been sent.

Restore tile path
-----------------

An R beat at the pins in cycle r is held in the R port register (end of r).
The tracker looks up its destination in r+1 and the beat moves into a routed
register with it (end of r+1). It loads the wrapper register at the end of r+2
and is written into the macro in cycle r+3. R beats always win the macro port,
so no R beat that has been accepted ever waits.

A drain read toward the tile buffer decided in cycle i passes the wrapper
register (end of i, called cycle 0 of this path), the macro (1), the bank mux
register (2), a transport register halfway to the west edge (3) and the port
register (4). Without contention the line is at the ``tbuf_wr`` pins in cycle
i+5, which is the five-cycle bound the tile buffer relies on.

State and binning paths
-----------------------

State capture writes one 64-bit word a cycle into its SRAM (word i at address
i). On a save it gathers eight words into a 512-bit register and offers the 16
beats of the 1 KB section, word i at bits 64(i mod 8)+63 to 64(i mod 8) of beat
i/8, with zeros past the word count. On a restore every state beat is scattered
into eight SRAM words through the same register. The AXI port waits for this
register while it empties (the engine drops ``axi_rready`` then). A beat takes
ten cycles from its handshake to the next one (routed register, scatter of eight
words, ready register), so the 16 beats of the section take about 160 cycles
once per restore.

The binning packer places entry j in line j/4, lane j mod 4, lane 0 at bits 127
to 0. On a save it pads the last line with zero entries and adds whole zero
lines up to BB times 4 lines, where BB is the number of binning bursts. On a
restore it writes each beat to its line and, once all BB times 4 lines are in,
sends as many entries as the header counts and then the closing transfer on
``bin_out``.


Save image
==========

The image starts at ``IMAGE_BASE``, a 40-bit address aligned to 4 KB. Every
section starts on a 256-byte boundary, so no burst crosses a 4 KB boundary.
Everything is little-endian and byte 0 of a beat is bits 7 to 0.

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - Offset
     - Size
     - Section
   * - 0x000
     - 256 B (1 burst)
     - Header
   * - 0x100
     - 1024 B (4 bursts)
     - State section. Word i (8 bytes) at 0x100 + 8i. Words from the count up
       to 127 are zero.
   * - 0x500
     - BB x 256 B
     - Binning section. Entry j (16 bytes) at 0x500 + 16j. BB = ceil(entries /
       16), and BB = 0 when there are no entries. Padding entries are zero.
   * - 0x500 + 256 BB + 16384 s
     - 16 KB (64 bursts)
     - Tile slot s, for s = 0 to SLOTS-1. Line l of the slot (64 bytes, line l
       of that slot in the tile buffer) at 64l from the slot's start.

The image must end at or below address 2^40, because a burst address above
that wraps to 0.

The header is 64 words of 32 bits, word w at byte 4w.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Word
     - Content
   * - 0
     - Magic 0x5353505A ("ZPSS" in byte order)
   * - 1
     - Version 0x00000001
   * - 2
     - Slot count, 1 to 16
   * - 3
     - State word count, 0 to 128
   * - 4
     - Binning entry count, 0 to 256
   * - 5
     - Binning section length in bursts (BB)
   * - 6
     - CRC-32 of the state section
   * - 7
     - CRC-32 of the binning section (0x00000000, the CRC of no bytes, when
       BB = 0)
   * - 8 to 23
     - CRC-32 of tile slots 0 to 15 (0 for slots at or above the slot count)
   * - 24 to 62
     - Zero
   * - 63
     - Valid word 0x56414C44 in the full header, 0 in the cleared header

A restore accepts a header only if the magic, version and valid word match, the
slot count is 1 to 16, the state count is at most 128, the entry count is at
most 256 and BB equals ceil(entries / 16). Words 8 to 62 are not checked beyond
the CRCs that are in use.

For example, a context with 2 slots, 100 state words and 17 binning entries at
``IMAGE_BASE`` = 0x12_3456_7000 has BB = 2. The binning section covers 0x500 to
0x6FF, slot 0 starts at offset 0x700 and slot 1 at 0x4700, and the image ends at
offset 0x8700 (34,560 bytes). The largest image (BB = 16, 16 slots) is 0x1500 +
16 x 0x4000 = 0x41500 bytes.


CRC-32
======

Every section has the IEEE 802.3 CRC-32 exactly as ``zlib.crc32`` computes it:
reflected, polynomial 0xEDB88320, initial value 0xFFFFFFFF and final XOR
0xFFFFFFFF, over the section's bytes in address order, padding included. The
usual check value is 0xCBF43926 for the ASCII string "123456789". A state
section with no words is 1024 zero bytes and has the CRC 0xEFB5AF2E.

In the reflected form, byte 0 of a beat is shifted in first and its bit 0 first,
so a 512-bit beat enters in ascending bit order. The hardware uses the linear
form of the CRC register. Let s be the 32-bit register, M_n the matrix that
advances it over n zero bits, and L_n(d) the register after n bits of data d
from a zero start. Then for one beat

    s' = M512 s XOR L512(beat), starting from s = 0xFFFFFFFF, and CRC = NOT s.

Because responses of different bursts interleave on a restore, the engine keeps
a partial value for each burst. For a burst of four beats it computes p =
L2048(burst) beat by beat with p' = M512 p XOR L512(beat) from p = 0. It then
folds the bursts of a section in address order with

    s' = M2048 s XOR p.

This gives the same CRC as the byte-serial definition. For example, the first
column of M512 is 0x8F352D95 and that of M2048 is 0xCE3371CB.

L512 is an XOR tree over about half of the 512 bits for each of the 32 outputs,
which takes most of a cycle, so the network is two stages deep: a registered
L512 of the beat, then the update of p. On a save the same network runs on the
W beats in order, and the section value s is updated directly with M512.


Write tracker
=============

The write tracker bounds the bursts in flight. It is a circular buffer of N
entries (``WRITE_TRACKER_ENTRIES``, accepted 16 to 64), allocated and retired in
order. N is 16, chosen after the first synthesis (see `Size`_). Entry
i is AXI ID i, so the ID width is clog2(N) = 4 and no search is needed. IDs are
used in ascending order modulo N. The pointers are reset with the core, not at
each operation, so an operation starts with the ID after the last one used.

An entry holds the burst address bits 39 to 8, the section (header, state,
binning, tile), the destination (state beat, binning line, or tile slot and
line), a beat count, an error flag, a done flag and, on a restore, the partial
CRC p of its burst. That is 83 bits an entry (32 address, 2 section, 4 slot, 6
burst, 1 last-burst flag, 2 beat count, 32 CRC, and four flags).

Ordering rules
--------------

* Responses may come in any order across IDs, and R beats of different IDs may
  interleave. Beats of one burst arrive in order.
* The response handshake at the pins (``axi_bvalid`` and ``axi_bready``, or
  ``axi_rvalid``, ``axi_rready`` and ``axi_rlast``) marks its entry done.
* The head entry retires in the cycle it is done, or is being marked done. At
  most one entry retires a cycle.
* The freed entry can be allocated in the same cycle, so the next AW or AR is at
  the port one cycle after the response.
* Each R beat is written straight to its destination line. There is no reorder
  buffer.
* A response for an ID whose entry is not outstanding is a protocol error (see
  *Zouerat-PSS interface*, section Requests that meet).

The 4N rule
-----------

A 256-byte burst is four beats, so full rate needs a new burst every four
cycles. With N entries in steady state, entry i is handed out at cycle a and
again at a + 4N. If its response comes at a + R (R is the round trip, from the
address handshake to the B response or the last R beat), the entry is free in
that same cycle and its next address is at the port at a + R + 1. Full rate
therefore holds when

    R + 1 <= 4N, that is R <= 4N - 1.

At N = 16 that is 63 cycles, at N = 32 it is 127 and at N = 64 it is 255. On a
restore the two staging buffers bound the round trip to 249 cycles whatever N
is, so at N = 64 full rate holds up to 249 cycles there (256.00 cycles a slot
at 249 and 258.5 at 255 with an in-order memory). Any
register added between the response pins and the retire logic adds a cycle to
every round trip of the loop and costs throughput directly (two extra registers
at R = 63 give about 258 cycles a slot). The pins therefore reach only the
retire and grant decision, the grant and retire registers and the port valid.
The queue pointers and the descriptor of the next burst are updated a cycle
later from registered copies, and every use takes the corrected value.

Routing fields
--------------

An entry is re-allocated in the cycle of its last response, but the last R beat
is only looked up one cycle later, from the R port register. The routing fields
(section and destination) of a newly allocated entry are therefore written one
cycle after the allocation, from the AR address output register. The registered
last beat still reads the old burst's fields, and the new burst cannot answer
before its AR has been sent.

CRC pipeline and fold queue
---------------------------

On a restore each R beat updates the partial CRC p of its entry two cycles
after it arrives (L512 register, then the update). Back-to-back beats of one ID
need a bypass of the update result. A burst's final p stays in its entry until
the entry retires, and the fold into the section value is done in retirement
order, which is address order.

Every retiring burst moves into a fold queue that keeps retirement order. The
push takes a registered copy of the retirement, one cycle after it, and reads
the entry before the fill of its next burst lands. A burst that retired while
its last beat's CRC was still in the pipeline (it was the head when its last
beat arrived) waits in its slot for that update, and the head slot is folded
once its p is final. The last beat of a burst retired in cycle t was at the pins
by t, so its update is done by t+2, the slot is ready by t+3 and popped by t+4.
One slot is popped a cycle, so at most three slots are live when the next one
is pushed, and the queue has four slots however the responses are ordered.


Staging buffers
===============

The eight single-port staging macros give 1024 bits of access a cycle, which is
exactly the 512 bits in plus 512 bits out that full rate needs. In steady state
every macro is busy every cycle, one buffer filling while the other drains, and
a buffer turnaround has no spare cycle. A slot is read out of a buffer only once
all 256 of its lines have been written. The first read may use the macro in the
cycle right after the last write, so it is decided while that write is still in
the wrapper register.

Restore timeline
----------------

Let the AR for burst b of slot s be sent at A + 4b and let R = 63. Its beats
are at the pins at A + 4b + 60 to A + 4b + 63 and are written into the macros
three cycles later. Writing F = A + 63 for the first write of the slot, the
macro cycles are:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Activity
     - Buffer
     - Macro cycles
   * - Slot s written from R
     - s mod 2
     - F to F+255
   * - Slot s read toward ``tbuf_wr``
     - s mod 2
     - F+256 to F+511
   * - Slot s+1 written from R
     - (s+1) mod 2
     - F+256 to F+511
   * - Slot s+2 written from R
     - s mod 2
     - F+512 to F+767

Each buffer alternates 256 cycles of writes with 256 cycles of reads, and a
slot leaves every 256 cycles. The AR for burst b of slot s+2 may be sent only
once lines 4b to 4b+3 of slot s have been read (slot s lives in the same
buffer). Line 4b+3 is read at F + 259 + 4b, before the AR wants to go at
A + 512 + 4b = F + 449 + 4b, so this gate never stalls at full rate. The engine
registers the gate, which delays an AR by one cycle at most. It does
hold the AR stream back whenever ``tbuf_wr_ready`` stalls the drain, so a stall
can never let a line be overwritten.

The exported gate is: the AR for slot s, burst b, may be sent if s < D + 2, or
s = D + 2 and at least 4b + 4 lines of slot D have been read, where D is the
number of slots fully drained. A drain read that meets an R beat on a macro
port waits until the port is free.

The gate acts on the AR, about a round trip ahead of the data it admits, so it
cannot keep slot s+2 out of its buffer once the drain of slot s has fallen
behind, for example after a ``tbuf_wr_ready`` stall, or when the memory is
quick or answers later slots first. The beats of slot s+2 would then take the
buffer's port in every cycle, the drain would get only the cycles between
them, and the two buffers would never fall back into their 256-cycle
alternation (about 450 cycles a slot for the rest of a restore after a single
stall cycle). So the stager also pauses R. Its registered pause drops
``axi_rready`` while slot s+1 has landed and the drain of slot s has more than
3 lines left, since every further tile beat would be one of slot s+2. Three
beats accepted before the pause reaches the pins can still arrive, so slot s+1
counts as landed from 253 lines. The pause ends in the cycle in which the
drain reads one of the last three lines of slot s and the rest of them are
sure to follow in the next cycles, whatever ``tbuf_wr_ready`` does. The first
beat of slot s+2 is then written in the cycle after the last drain read of
slot s, and a stall of k cycles costs k cycles. A pause that ended on the
line count alone let a stall inside those three cycles delay the last read,
and the three beats already on their way then took the buffer's port from it
(2 to 6 cycles lost in a 16-slot restore with 2% random stalls). During a
long stall the pause also ends, so that R and the gate's AR stream keep
running. It ends 16 cycles after the stall has filled the drain's seven lines
in flight, counted from the first cycle in which none of them can move. Beats
of slot s+2 that win the buffer's port hold back the drain reads that fill
those lines, so the count can start well after ``tbuf_wr_ready`` falls.

The pause cannot help where slot s+1 is still landing, because holding R
would hold its beats too. A memory that answers the newest burst first can
send beats of slot s+2 while the last bursts of slot s+1 are still out, and
once round trips reach about 160 cycles (40 tracker entries) those beats
come in while slot s is still being drained. Slot 0 then drains at up to
half rate, every second cycle lost to a slot 2 beat, until slot 1 has
landed, and the slots after it come back to 256 cycles only slowly.

From 32 entries, where a round trip can last half a slot, the engine
therefore adds a slot rule. Once a tile burst has completed while the slot
before it was still incomplete, the AR of a slot from 2 on waits until the
slot before has 252 of its 256 beats in, and the gate above is held one
burst further back, so the last bursts of slot s+2 go out after the pause
has ended and the memory can still answer them within their round trip.
Beats are counted per slot parity as they are routed. The rule stays off
for a memory that completes its bursts in order, where holding the AR back
would cost a round trip every slot, and only a burst's last beat can turn
it on, because such a memory may still interleave the beats of several
bursts and send a slot's first beats early. A memory that sends the first
three beats of every burst at once still lets the early beats of slot 2 take
cycles from the drain of slot 0, and from 32 entries the rate then comes
back to 256 cycles a slot only over several slots (at 57 entries 337, 317,
297, 277 and 257 cycles for slots 0 to 4). Smaller trackers build none of it. They keep 256
cycles a slot from slot 2 on without it, and at 20 entries it would add 4
cycles to slot 0. ``make restore-rate`` runs the newest-first cases at 57 to
64 entries and gives 256 cycles a slot from slot 2 on at every size. At 40
entries slot 0 takes 276 cycles and every later slot 256.

Save turnaround
---------------

On a save the stager fills buffer A with slot 0 and buffer B with slot 1 at
once. The first write of slot s+2 into a buffer must land in the cycle after
the last drain read of slot s. A tile-buffer read decided in cycle t reaches
the macro in t+5 (request register, two cycles of read latency, read data
register, wrapper register), so it is decided while four drain reads of slot s
are still to come.

The tile buffer has no ready, so once the refill reads have been sent, their
data will land. If ``axi_wready`` then stalled the drain, refill writes would
collide with the undrained lines. The stager therefore decides the first refill
read only when it holds at least as many W credits as there are drain reads
left (four at full rate), so every remaining drain read is certain to go before
the first refill write. Refill writes win the macro port.

W FIFO depth
------------

Tile beats go into the engine's W FIFO under credits. The stager starts with
``TILE_CREDITS`` equal to the FIFO depth and gets one credit back, as a pulse,
when a line leaves the FIFO entries for the head register. A credit used by a
drain read in cycle i comes back as a pulse in cycle i+6 (macro i+1, bank mux
register i+2, transport register i+3, FIFO entry i+4, head register i+5) and
serves a drain read from cycle i+7. At full rate six credits are therefore
always on their way. The refill decision counts the pulse of its own cycle, and
the turnaround needs credits for its four remaining drain reads:

    depth = 6 on the way + 4 for the turnaround = 10 beats (5120 flops).

The first design counted four credits on the way and chose 8 entries. The bench
then measured 256.46 cycles a slot on a save, because the refill waited for a
missing credit at most turnarounds. At 10 entries it measures 256.00. A shorter
credit loop would save the 1,024 flops, but it would put the FIFO pop decision
on the path from ``axi_wready``.

West skid FIFO depth
--------------------

The ``tbuf_wr`` port register is fed from a skid FIFO at the west edge. The
restore drain counts the lines it has read and not yet seen accepted, and sees
an acceptance in the cycle after the handshake at the pins. A line whose read is
decided in cycle i is at the pins in cycle i+5 and is counted off in cycle i+6,
so six lines are in flight at full rate. The R pause needs one line more (see
`Restore timeline`_): once the drain reads line 253 of a slot, lines 254
and 255 must be sure to follow in the next two cycles even if the port
stalls, and only a seventh place makes that true at full rate. The seventh
place is the transport register. A line that reaches a full FIFO stays
there and is written into the FIFO in the cycle after it has room, which no
further line can overtake, since all seven places are taken until an
acceptance is counted:

    in flight = 7 lines = port register + 5 FIFO entries + transport register
    (5 x 512 + 525 flops, and one flag).

The FIFO holds only data. The port address is the line count at the transport
register less the lines waiting in the FIFO, which keeps ``tbuf_wr_ready`` out
of every counter.

A stall of any length then fills the FIFO and stops the drain, and no line is
lost. A line that finds the FIFO empty goes straight into the port register, so
the five-cycle bound holds.


Drain monitor and freeze
========================

Each stage reports ``stage_idle[k]`` and ``stage_token[k]`` as levels, and both
are registered at the pins, as are the two request inputs. A request at the pins
in cycle r is accepted in r+1, and the configuration handshake then takes about
16 cycles to cross to ``pclk`` and back. The drain point is the first registered
sample, after the configuration has been loaded, in which all 32 flags are 1.
The freeze register is set at the end of the cycle in which that registered
sample is seen, so a drain point at the pins in cycle t gives ``stage_freeze``
high in cycle t+2 once the wait has begun. One drain decision fans out to 16
separate freeze flops, one per pin. The decision logic sits next to the stage
pins at the north center to keep this one-cycle path short.

The token must pass the stages in order. From the request on, the monitor keeps
a flag for every token it has seen. A token k (k from 1 to 15) seen while token
k-1 has not been seen ends the save with TOKEN_ORDER. Two neighbours rising in
the same sample are in order. The drain timeout counts core cycles from the
acceptance, with a counter that is preset while idle so that the request logic
stays out of it. When the registered time-out flag, the order flag and the
drain point meet in one decision, the order flag wins and then the time-out. The
configuration load takes about 20 core cycles, so a value below that makes
every save end with DRAIN_TIMEOUT. The exact cycles are in *Zouerat-PSS
interface*, section Latencies and limits.


Clocking
========

.. list-table::
   :header-rows: 1
   :widths: 18 18 28 16 20

   * - Clock
     - Port
     - Period
     - Modes
     - Setup / hold uncertainty
   * - core clock
     - ``core_clk``
     - 0.943 ns
     - func
     - 28 / 8 ps
   * - APB clock
     - ``pclk``
     - 5.0 ns, asynchronous to the core clock
     - func
     - 150 / 8 ps
   * - scan clock
     - ``scan_clk``
     - 4.0 ns
     - shift, capture
     - 150 / 8 ps

There are three modes. In ``func`` (``test_mode`` = 0) the core and APB clocks
run. In ``capture`` (``test_mode`` = 1, ``scan_en`` = 0) and ``shift``
(``test_mode`` = 1, ``scan_en`` = 1), ``scan_clk`` replaces both, so every flop
is on one clock and a chain may mix the two functional domains. The APB clock
goes through ``pss_clock_mux`` and hangs from group 0 in the test modes.

Shift-group roots
-----------------

The core clock reaches its sinks through four roots, ``u_clk_group0`` to
``u_clk_group3`` (module ``pss_clock_root``). A root passes ``core_clk`` in
func, ``scan_clk`` in capture, and a delayed ``scan_clk`` in shift. It does
this with two ``pss_clock_mux`` cells, each an ``AO22x2`` with its own select
inverter. The shift mux picks the undelayed or the delayed scan clock on
``scan_en``, and the mode mux behind it picks ``core_clk`` or the shift mux's
output on ``test_mode``.

The delayed clocks come from one serial line, ``u_shift_line`` (module
``pss_shift_line``), of 27 ``HB4xp67`` cells held against removal. Root k takes
tap k, which is the output of cell 9k (``GROUP_STEP_STAGES`` = 9 in
``zouerat_pss``), and tap 0 is ``scan_clk`` itself. In the layout the line
sits with the root muxes and is fed from the scan clock's root buffer, whose
output is tap 0. The chip shifts all four pipelines at once and the package
cannot take coincident edges, so in shift the earliest rising arrival of group
k+1 must be at least 200 ps after the latest rising arrival of group k, at SS
and at FF.

The spacing is judged with the 5% derates of the constraints and with clock
reconvergence pessimism removal (CRPR). The clock paths of groups k and k+1
are the same cells and wires up to tap k, and one edge cannot be late there
for one group and early for the other, so the derates count only on the parts
the two paths do not share. The credit at crossing k is the late minus the
early rising arrival at tap k. The clock report prints the spacing without
derates, with derates and without CRPR, and with both, and only the last is
judged. Falling edges are printed and not judged. At SS some falls of one
group land on the rises of another (for example group 2's fall on group 0's
next rise), which the requirement does not cover.

The step is sized at FF, where the cells are fastest. A step of nine cells in
line takes about 394 ps early and 415 ps late for a rising edge at FF, and 819
and 872 ps at SS. For the crossing from group 0 to 1 the spacing with CRPR is
0.95 times the step and group 1's earliest branch, less 1.05 times group 0's
latest branch, which needs a step of at least 311 ps at FF. Eight cells would
leave 39 ps and nine leave about 79 ps for the spread of the trees.

The step is bounded by the ``scan_en`` rule. The muxes are not glitch-free,
so a root can make an extra edge if ``scan_en`` changes while its tap is high.
``scan_en`` may therefore change only one full period after ``scan_clk`` falls,
by which time tap 3 must be low at its shift mux. With nine cells it falls
about 3.5 ns after the pin at SS with the late derate, and eleven cells would
pass the 4.0 ns period.

.. list-table:: Shift steps, placement estimate after the clock tree
   :header-rows: 1
   :widths: 22 26 26 26

   * - Crossing
     - FF, derates and CRPR
     - FF, derates, no CRPR
     - FF, no derates
   * - Group 0 to 1
     - 328.6 ps
     - 310.5 ps
     - 364.3 ps
   * - Group 1 to 2
     - 336.0 ps
     - 255.2 ps
     - 350.7 ps
   * - Group 2 to 3
     - 328.4 ps
     - 183.0 ps
     - 320.7 ps

At SS the same crossings read 755.7, 746.7 and 730.9 ps with derates and
CRPR. These figures come from the tree stage's placement estimate, and
`Clock tree`_ gives the routed ones once a build has them.

Each chain runs through the groups in rising order, 0, 1, 2 and 3, with a
lockup latch (``DLLx1``) at each crossing, and ends in a tail of four group 0
flops, so both scan ports are on group 0 registers. A latch is clocked from
the clock net of the last flop of its launching group and is transparent while
that clock is low. It passes data at the falling edge of group k, which must
not reach group k+1 before its rising edge, and one step of delay lies between
them. The crossing from group 3 into the tail goes from the latest clock to the
earliest, so it needs no latch and is checked for setup and hold against group
0's next edge. In shift, functional paths between groups are not sampled
(every scan flop takes its scan input, clock gates are open, SRAMs are
disabled), so the shift constraints exclude scan flop data pins, clock-gate
enables and SRAM inputs, each with its reason.

The shift constraints put a generated clock on each root output
(``scan_clk_g0`` to ``scan_clk_g3``), and the taps get no clock of their own.
The scan ports are budgeted against the mean arrival of ``scan_clk_g0``, the
clock of every register at a chain end. Against the mean of ``scan_clk`` over
all four groups, which lies between groups 1 and 2, ``scan_out`` would need
about 700 ps of hold delay in shift, and the same ports would then miss their
budget in func.

Group assignment
----------------

Groups are assigned by register group, not by unit, because the tile path alone
holds more than half of the flops. A unit with registers in several groups has
one clock input for each. The stager has ``clk_ctrl`` and ``clk_slice[3:0]``,
and the stream engine has ``clk`` for its control and ``clk_data[3:0]``, one
for each 128-bit lane of the W FIFO, its head register, the W port and skid
registers, and the R beat and routed registers. Each group must hold at most
30% of the flops, and we aim at 25%.

In the first synthesis the units of assignment were the four stager slices, two
W FIFO halves and the engine control, and the best split left groups 2 and 3
at 30.8% each. We therefore cut the W data path into four lanes and moved
stager slice 0 to group 0. The chain file of the seventh routing attempt gives:

.. list-table::
   :header-rows: 1
   :widths: 10 62 14 14

   * - Group
     - Register groups
     - Flops
     - Share
   * - 0
     - Register file, drain monitor, state capture, binning packer, reset and
       crossing logic, stager control and staging slice 0 (``clk_ctrl``,
       ``clk_slice[0]``)
     - 4,198
     - 21.2%
   * - 1
     - Stream engine control, write tracker, CRC network, AXI address ports, W
       lane 0 (``clk``, ``clk_data[0]``)
     - 5,569
     - 28.1%
   * - 2
     - Staging slices 1 and 2, W lane 1 (``clk_slice[2:1]``, ``clk_data[1]``)
     - 4,786
     - 24.1%
   * - 3
     - Staging slice 3, W lanes 2 and 3 (``clk_slice[3]``, ``clk_data[3:2]``)
     - 5,276
     - 26.6%

That is 19,829 scanned flops in 16 chains of 1,238 to 1,242. Every chain
takes an equal share of each group, so the shares of one group differ by at
most one flop between chains. Twelve registers are not scanned: the reset
synchronizers and the first stage of every synchronizer. A staging slice here is
everything of that slice's 128 bits on the tile path: both wrappers, the
tile-buffer read data register bits, the bank mux register, the transport
register, the west skid FIFO bits and the ``tbuf_wr`` port register bits.

Clock tree
----------

In func the insertion delay from ``core_clk`` to every flop and macro clock
pin must be at most 350 ps at SS, with at most 80 ps of skew, to match the
port flops of the neighbours. Registers on port paths on all four edges must
also sit within the port-register window of the sign-off timing check around
the mean clock arrival, so the tree is balanced across the whole die and not
region by region.

The tree is built by ``flow/cts.tcl`` with the procedures of
``flow/cts_structure.tcl``. The tool's own builder grew a binary H-tree of
eight levels for the 3,600 registers of group 1, so each group gets a quad
tree instead, and every sink sits at the same depth. The four root muxes and
the APB clock mux are placed together at the center of the bounding box of all
core sinks, which bounds the longest branch. The shift line's cells go with
them, which keeps the line's wires and taps short. The ``core_clk`` port buffer sits at the north-center pin and drives one
wire of about 95 um to them. Every node starts at the center of its loads.
Quadrant and region nodes then move 0.4 of the way from their parent toward
the center of the leaves below them, which keeps the far leaves on the way,
and cluster nodes move all the way, because cluster nets run on M4 and M5 and
extract at about 54 ohm/um. Every tree cell is SLVT, which takes about a
third less delay per stage than RVT at SS.

.. list-table:: Tree levels (tree stage of the seventh routing attempt, all five trees)
   :header-rows: 1
   :widths: 18 22 44 16

   * - Level
     - Cell
     - Placement and load
     - Count
   * - Port buffer
     - ``BUFx12f``
     - At the ``core_clk`` or ``pclk`` pin
     - 2
   * - Root mux
     - ``AO22x2``
     - Mode mux of each root and the APB clock mux, at (132.4, 97.4) um
     - 5
   * - Root driver
     - ``BUFx24``
     - Beside its mux
     - 5
   * - Quadrant node
     - ``BUFx24``
     - One for each quarter of the die around the roots
     - 16
   * - Region node
     - ``BUFx24``
     - Up to 6 cluster nodes in one quarter of a quadrant
     - 121
   * - Cluster node
     - ``BUFx16f``
     - Up to 4 leaves of one region within 35 um of half perimeter
     - 477
   * - Leaf
     - ``ICGx5`` or ``BUFx12f``
     - Up to 32 sinks within 30 um of half perimeter, and a ``BUFx12f`` of
       its own for each SRAM clock pin
     - 1,439

A clock gate placed ahead of its own leaf buffers would be clocked two stages
before its registers, and its enable, which comes from registers of the same
tree, would lose that time. Each of the 121 gates of the netlist is therefore
cloned once for every leaf cluster of its registers (1,187 gates in the
netlist of the seventh routing attempt), and each copy drives its cluster in place of a leaf buffer. The
copies share the enable and scan enable of their gate, so the function is that
of the one gate. The ``scan_clk``, ``test_mode`` and ``scan_en`` ports each
get a ``BUFx16f`` among the root muxes. OpenSTA carries the slew of a mux input
to its output even where case analysis holds that input, and without these
buffers the functional clock read up to 220 ps of slew from the far ports.

Latency is balanced at SS from each root driver down toward the latest sink of
all groups. Every node gets the delay that all leaves below it still lack, in
steps of 20 to 38 ps (``BUFx4f`` in SLVT, LVT and RVT, and ``BUFx2`` in RVT),
so a delay is shared as high up as it can be and each leaf is left short by
less than one step. The delays go after the root mux, so shift sees the same
balance as func. The APB tree is balanced to group 0's tree, because the APB
registers belong to group 0 in the test modes. In the seventh routing attempt
the tree was balanced toward 337.6 ps at SS on placement parasitics, the
latest sink before balancing.

.. list-table:: Func tree (clock report)
   :header-rows: 1
   :widths: 28 10 20 20 22

   * - Figure
     - Limit
     - Tree of commit 8d3d093, placement parasitics
     - Same tree, extracted, commit 30d3136
     - Seventh routing attempt, extracted
   * - Insertion at SS, max (mean)
     - 350 ps
     - 342.1 (332.6) ps
     - 394.4 (351.0) ps
     - 361.6 (314.7) ps
   * - Skew at SS
     - 80 ps
     - 20.3 ps
     - 68.5 ps
     - 70.4 ps
   * - Insertion at FF, max
     -
     - 246.1 ps
     - 281.1 ps
     - 265.8 ps
   * - Skew at FF
     - 80 ps
     - 35.7 ps
     - 61.7 ps
     - 77.3 ps
   * - Port registers from the mean, SS
     - 30 ps
     - 9.2 ps
     - 33.7 ps
     -
   * - Clock-pin slew at TT
     - 60 ps
     - 44.2 ps
     - 100.4 ps
     - 57.1 ps

At placement parasitics the tree of commit 8d3d093 met insertion with 7.9 ps
to spare. Extraction added 52.3 ps at the latest sink and 48.2 ps of skew, so
insertion missed by 44.4 ps and skew kept 11.5 ps. A tree balanced on
placement estimates therefore needs about 50 ps of margin below the limit.
The port registers of that tree lay 33.7 ps from the mean in the project's
report, against its own 30 ps, and passed the sign-off command's window of
47.15 ps (5% of the period). The clock report of the seventh routing attempt
does not give the port registers' figure.

In the seventh routing attempt extraction added 24.0 ps to the 337.6 ps of
the balancing target, so insertion misses by 11.6 ps while skew keeps 9.6 ps
at SS and 2.7 ps at FF. The worst clock-pin slew, 57.1 ps at TT, is at a W
skid register of the stream engine.

Latency trim on extracted parasitics
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The balance works on placement estimates, and nets that fan out along the
die's edges extract much slower than their estimate: on the tenth routing
attempt the region net ``clkregion_88_net``, which feeds four cluster nodes
of the west edge's port registers from 40 um away, was estimated at 16.8 fF
of wire and 20.4 ps to its far cluster, and extracted at 27.3 fF and
51.0 ps. The sinks then spread from 304.2 to 372.1 ps at SS, against
balance targets of about 347 ps on the estimate, and the latest paths still
carried delay cells that the balance had put there against the estimate.

The ECO therefore takes delay cells out again on the routed database's
extracted parasitics, before its repairs (``flow/eco.tcl`` with
``flow/eco_clock.tcl``). For every leaf whose latest sink is later than
340 ps at SS, the lowest delay cell on its path goes, provided that no sink
below that cell then falls under the earliest sink of the clock; skew
therefore does not grow, and no sink that is not late moves. A removal puts
the next cell's larger input on the net above and passes that net's slew
on, so each removal lowers less than the cell's own delay, and the trim
works in up to three rounds, timed again after each on an edited copy of
the SPEF: the removed cell's input pin is renamed to the pin of its load,
which sits beside it, the removed cells' output nets are dropped, and
coupling capacitors to them become capacitors to ground (the timer drops
the whole network of a net that names an unknown node).

On the tenth attempt's routed database the three rounds took out 164 delay
cells and left the sinks at 304.2 to 366.9 ps as timed there, and the port
registers' latest arrival from 42.4 to 27.1 ps after their mean. Routed
again, that database read 349.1 ps of insertion at SS (mean 327.0 ps) and
50.3 ps of skew, against 373.1 and 68.4 ps without the trim (the run
record *Twelfth attempt, clock trim*), and every port register came inside
the sign-off window at FF. The thirteenth attempt, the same flow with the
ECO's slow-wire buffers, read 350.2 and 52.1 ps. The moved clocks cost
shift hold at FF on 29 to 38 chain links, which the ECO's shift hold repair,
run before the reroute with a 15 ps margin, did not foresee; with 30 ps the
fourteenth attempt met hold everywhere and read 348.4 ps of insertion.

In shift the spacing between groups is measured from the latest sink of one
group to the earliest of the next:

.. list-table:: Shift spacing (clock report, seventh routing attempt, extracted)
   :header-rows: 1
   :widths: 25 25 25 25

   * - Step
     - SS
     - FF, 5% derates
     - FF, no derates
   * - Group 0 to 1
     - 460.2 ps
     - 179.6 ps
     - 225.2 ps
   * - Group 1 to 2
     - 449.9 ps
     - 170.9 ps
     - 248.7 ps
   * - Group 2 to 3
     - 272.9 ps
     - 103.3 ps
     - 213.8 ps

These figures are from the separate delay lines of the seventh attempt, where
the clock paths of two groups shared nothing below the root buffer and the
derates applied to each group's whole latency (up to 1.4 ns at FF). Every
step cleared 200 ps without derates but not with them, and more cells a step
would have put group 3 past the half period that the single lockup latch
held. On the third attempt that latch path missed hold by 64.5 ps on 12
endpoints. The shared line and the latch at each crossing (`Shift-group
roots`_) answer both, and no routed build has them yet.


Launch clock advance
~~~~~~~~~~~~~~~~~~~~

After the trim and the repairs, the fourteenth attempt missed setup at SS
by up to 17.3 ps on six paths, all from the core reset synchronizer's last
flop (``u_core_reset_sync.reset_sync_q``) through the write datapath's zero
select into ``axi_wdata`` and ``beat_q``. Their routed fanout wires take 50
to 82 ps, which sizing cannot shorten, while the flop's clock ran through
four delay cells that the balance had put on its branch, and the paths into
the flop keep over 700 ps of slack. A register that starts late paths and
ends early ones can launch earlier: that is useful skew, within what the
insertion cap leaves.

The ECO therefore takes delay cells out, right after the trim and on the
same edited SPEF, ahead of every register that starts a path under the
setup repair's 20 ps margin (``advance_launch_clocks`` in
``flow/eco_clock.tcl``). Of the delay cells on the register's clock path it
takes the set whose advance first covers what the worst path lacks, or else
the largest that fits, where a set fits when

* every register and clock gate below a removed cell keeps the 20 ps margin
  on the paths it ends, which arrive that much later against its clock;
* no register falls below 280 ps at SS, the insertion cap less the skew
  allowed (350 - 80 ps) plus 10 ps for the reroute, so that skew stays
  within 80 ps as long as insertion meets its cap;
* every register on a port path stays within the sign-off command's port
  window (5% of the period) of the port registers' mean arrival, less 5 ps,
  at SS and at FF.

Hold on the paths out of the moved registers is left to the functional and
shift hold repairs that follow. In the fifteenth attempt's ECO the step
took out 10 delay cells ahead of 6 of the 7 startpoints under the margin
and moved 632 registers and gates. Timed on the edited SPEF in a session of
its own, which took the same two cells ahead of the reset synchronizer, its
flops went from 327.3 to 299.0 ps at SS and from 212.1 to 195.1 ps at FF,
and its worst path from -41.4 to -13.1 ps before any repair. A removal
changes the net above it, which the ECO's reroute draws again, and the
reroute keeps a changed clock net's trunk on the clock layers (the run
record *Fifteenth attempt, launch clock advance*). With it, release 1.2 met
setup in every mode and corner.


Last repairs
~~~~~~~~~~~~

The ECO's reroute draws every wire again, and that moves hold slack by up
to 17 ps, more than any margin we want to pay for everywhere. The sixteenth
attempt repaired functional hold to 20 ps and still read -2.1 ps on one
SRAM write-data pin after the reroute. The reroute also draws the clock nets
again, so the ECO's trim and launch advance, judged on the first route's
wires, can be off on a branch. A last round of sessions on the rerouted
database (``flow/eco_last.tcl``) therefore works on the reroute's own SPEF
and then routes only the nets that changed, with every other wire left in
place and every other net's guides kept. With nothing to do it saves the
database as it is.

It runs as five sessions, since one session times one mode:

* tree, at SS. The tree stage leaves a region node 0.4 of the way from its
  quadrant node towards its leaves, which can be far from the cluster nodes
  it drives. In the release 2.2 build the latest sinks after the reroute,
  355.3 ps against the 350 ps insertion target, hung from one region node
  59 um east of its five cluster nodes' centre, and the FF port window's
  worst register (``fill_data[101]``) hung from the same node. A region
  node with a sink over 350 ps moves 0.7 of the way to the centre of the
  nodes it drives. Its two nets are routed at once and the database is
  extracted after its save, so that every later session times the new
  arrivals. Tried on the finished database, the move gave a latest sink of
  346.2 ps and 67.0 ps of skew at SS.
* clock, at SS. In the release 2.1 build the reroute brought one slice 0
  branch 44.9 ps earlier than the ECO had timed it (259.2 ps), for a skew of
  87.0 ps. A tree node whose sinks all sit more than the skew target less an
  8 ps guard under the latest sink gets BUFx4f delay cells at its clock input,
  unless that would take a sink past the latest less the guard, cost a path
  out of a sink its 20 ps setup margin, or move a port register.
* capture, at FF. In capture scan_clk clocks both functional domains, so the
  paths that func bounds only as crossings between core_clk and pclk get a
  hold check there and in no functional session (release 1.2: one at
  -0.18 ps, from ``cfg_snapshot[18]`` into the drain monitor's timeout
  register). Endpoints under 5 ps are repaired.
* shift, at FF. Chain links and reset inputs under 5 ps, as in the shift
  hold repair before the reroute, which leaves them 30 ps: in the release 2.1
  build the reroute still took 18 W FIFO and staging links to -9.6 ps.
* func, at both corners. Functional endpoints under 5 ps are repaired, and
  the driver of a signal net with a load within 10 ps of the kit's 320 ps
  slew limit at SS gets the next drive strength of the same cell. The ECO's
  own slew split buffers a net's slow loads at their centre, which leaves
  the long wire in front of a lone far load (release 2.2: 325.8 ps on a
  41 um net from an SDFHx1). The nets of every session are routed, and func
  setup is timed last over every session's cells.

The clock, capture and shift sessions route nothing and list the nets they changed. Nets that a
session created or split have no entry in the reroute's SPEF and keep their
placement estimates in the sessions after it.

Router violations that the func session's route leaves are mended in up to
two more sessions (``flow/eco_last_route.tcl``). Each reads the database
afresh, draws the nets named in the violations again on guides over their
pins, and saves. A second route in the same session would work on the wires
that the router read at its start. In the release 2.2 build three rounds in
one session ended on the same 63 violations, most of them beside new hold
buffers and delay cells in the west pin strip, and the saved database no
longer held the shapes of several of them.

The session must not extract the database itself before saving it.
Extraction orders each net's wire and drops the small patch shapes that the
detailed router adds, so a database saved after it loses them (release
1.2's first sign-off run found 19 shapes missing from the GDS and about
30,000 DRC faults at via ends). It reads the SPEF that the reroute session
wrote after its own save.


Resets
======

Each clock domain has its own reset, asserted asynchronously and released
through ``pss_reset_sync``: two flops with an asynchronous clear and a clocked
copy (``reset_clocked_q``), a flop without one. In the test modes the
synchronizer passes the raw reset input to the copy. Flops use synchronous
reset from the copy, since the ASAP7 scan flops have no reset pin, and every
use of a reset as data (the abort of a running operation, the AXI port's zero
beats and ``axi_rready``, the configuration acknowledge) takes it from there
too. So every register sees an assertion at the same edge, and no AXI output
changes between edges. The copy must not be duplicated, because copies that
sample the asynchronous level could resolve differently. Every valid and ready
output except the AXI ones is also ANDed with the copy. It falls in the cycle
in which the logic sees the reset, so a transfer completes at a port exactly
when the logic behind it takes it, including at the first edge after the
reset input falls. ``make reset-paths`` lists every path from the
asynchronously asserted resets and fails on one into a register that the
reset does not clear or into an AXI output.

A core reset alone aborts any operation. The freeze register, the
running-operation flag, ``stage_error`` and the status snapshot are reset only at
power-on (core reset and APB reset both asserted, with ``presetn`` synchronized
into the core domain for this), so an operation cut off by a core reset keeps
the freeze as it was, sets ``stage_error`` and reports RESET_ABORT. The AXI port
is exempt from the reset gating. Its count of owed W beats, its outstanding
flag of each ID for B and for R, and any address presented but not yet
accepted are also reset only at power-on. Through a core reset it keeps a
pending AW or AR valid with its payload until it is accepted, sends a zero beat
for every owed W beat, holds both response readies high and drops every
response. A response clears only the flag of its own ID, so a stray one is
dropped. The rest of the core stays in reset until no beat is owed and no flag
is set, so a new operation never shares an ID or a W burst with an old one.

An APB reset alone returns the registers to their defaults. A running
operation finishes with the configuration it loaded at its start. The held
configuration snapshot in the APB domain has no reset. The core samples it
without a synchronizer while the acknowledge is high, so a reset of the snapshot
could change it under the sampling flops. The snapshot load enable and the
acknowledge take the APB reset from its clocked copy, so both see it at the
same edge. An operation whose load meets an APB reset therefore ends with
NO_CONFIG, by the time-out or at once from the reset values when the register
file leaves reset first, or captures the complete configuration that was
programmed before the reset.

The core's internal reset is the synchronized core reset or a port that is
still finishing. The port flag is set in every cycle of the synchronized reset
and clears in the cycle after the port is quiet, so even with a quiet port the
core leaves reset one edge after the synchronizer releases.

The behaviour seen at the ports, and the first access after each reset, are
given in *Zouerat-PSS interface*, section Resets.


Size
====

The block is built at 16 write-tracker entries and has about 80,000 placed
instances. The synthesized netlist of the seventh routing attempt's build has
19,841 flops and 66,118 standard cells besides the 11 macros, with 10,492 um2
of cell area. After scan replacement, placement, the clock tree, repair and
routing there are 83,231 standard cells besides tap, fill and decap cells, and
83,242 placed instances with the macros (placement figures of the seventh
routing attempt's sign-off layout groups).

Flops
-----

The flop count is set by the line-wide registers. Counted by register name in
the synthesized netlist of the third routing attempt (the seventh attempt's
netlist has 53 flops more, 19,841 in all):

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Registers
     - Flops
   * - Staging SRAM wrappers, 8 x (128 data, 8 address, control)
     - 1,100
   * - Tile-buffer read data register and request port
     - 525
   * - Bank mux registers, 4 x 128
     - 512
   * - Transport register
     - 512
   * - West skid FIFO, 5 x 512
     - 2,560
   * - ``tbuf_wr`` port register
     - 525
   * - W FIFO, 10 x 512, and its head register
     - 5,632
   * - W skid and W port registers
     - 1,024
   * - R beat register and routed register
     - 1,024
   * - Write tracker, 16 entries, and the fold queue
     - 1,621
   * - CRC network, header CRC words, address generation and engine control
     - 1,831
   * - State capture
     - 669
   * - Binning packer
     - 1,376
   * - Drain monitor and stage ports
     - 230
   * - Register file, crossings and synchronizers
     - 415
   * - Stager control
     - 112
   * - AXI address ports and other top-level registers
     - 121
   * - Total
     - 19,789

Why the plan's estimate was low
-------------------------------

*Zouerat-PSS requirements* put the block at about 50,000 placed instances,
and *Zouerat-PSS architecture*, section Floorplan, at about 11,000 flops and
38,000 synthesized cells. The block has about 8,800 flops more. Three parts
that the estimate did not count at their built size account for that: the W
FIFO with its head register (5,632 flops), the west skid FIFO (2,560) and the
staging pipeline of wrappers, tile-buffer read data, bank mux and transport
registers (2,636). Together they hold 10,828 flops, 55% of the block. Their
sizes are not a choice. The two FIFO depths follow from the credit loop and
the drain count derived in `W FIFO depth`_ and `West skid FIFO depth`_, and
each staging register is a stage of the five-cycle restore bound or of the
save path.

Synthesis gives about 3.3 cells for every flop, the flop included (66,118 /
19,841 in the seventh routing attempt). Most of the rest are the FIFO read
muxes, the CRC XOR trees and the tracker lookup, so the flop count carries the
cell count with it. In the seventh attempt the layout then adds 17,113 cells.
Buffers (``BUF`` and ``HB`` cells) go from 5,578 to 21,609 for the clock
tree, ports, repair and hold, the clock gates from 121 to 1,187 copies, and 16
lockup latches join the chains.

Tracker size
------------

The write tracker may have 16 to 64 entries. The first full synthesis (Yosys
with read_slang, slow-corner Liberty, ``abc -D 943``,
the run record *First synthesis and the size of the write tracker*) ran with 32 entries and gave 70,095 cells, well
above the 50,000 placed instances aimed at. The tracker is not the largest
part of the design, but it is the one size left open, so N went to 16, the
bottom of its range. At N = 16 full rate holds for memory round trips up
to 63 cycles (at N = 64 it would hold up to 255 on a save and 249 on a
restore). The design is neither padded nor cut further toward the earlier
estimate, and about 80,000 placed instances is the planned size from here on.

.. list-table:: Synthesis counts (cells as Yosys counts them, macros included)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Netlist
     - Cells
     - Flops
     - Cell area
   * - First synthesis, N = 32, 8-entry W FIFO (commit c766a76)
     - 70,095
     - 19,265
     - 10,653 um2
   * - First synthesis, N = 16, 10-entry W FIFO
     - 65,471
     - 18,956
     - 10,175 um2
   * - Seventh routing attempt's build, N = 16
     - 66,129
     - 19,841
     - 10,492 um2


Floorplan
=========

Tile data moves west to east on a save and east to west on a restore, so the
tile-buffer ports are on the west edge and the AXI port on the east edge. The
staging macros form one row along the south edge, so each 128-bit slice has its
own short stop between the two sides. The stage, state and binning buses come
from the pipeline on the north edge. ``flow/floorplan.tcl`` fixes the outline,
the macros and the pins, and finds every object by query.

Outline
-------

Starting utilization counts cells and macros over the core. At 54% and 1.4:1
(wider east to west) the core is found from::

    area = (cells + macros) / 0.54
    height = sqrt(area / 1.4)
    width = area / height

The height snaps to the nearest 2.16 um (eight rows and whole M4 tracks) and
the width to the nearest 0.432 um (sites and M5 tracks), so a macro flush with
either edge has its pins on track. A margin of 2.16 um on every side gives the
die. The scan-replaced netlist at RTL freeze (commit bfb1cfa) has 26,618 um2 of
cells and macros (floorplan log of the third routing attempt), of which
14,709 um2 are the macros (8 x 16.72 x 84.0 + 2 x 33.25 x 46.8 + 16.72 x 21.6).
That gives::

    area = 26,618 / 0.54 = 49,293 um2
    height = sqrt(49,293 / 1.4) = 187.64 um, snapped to 187.92 um
    width = 49,293 / 187.92 = 262.31 um, snapped to 262.224 um

.. list-table:: Frozen outline
   :header-rows: 1
   :widths: 25 25 25 25

   * -
     - Width
     - Height
     - Area
   * - Core
     - 262.224 um
     - 187.92 um
     - 49,277 um2
   * - Die
     - 266.544 um
     - 192.240 um
     - 51,240 um2

The core is 1.395:1 and started at 54.02% utilization in the third routing
attempt. Since commit e19a2f2 ``flow/floorplan.tcl`` sets these figures as
numbers, so RTL changes made for closure no longer move the outline, and the
stage reports the starting utilization against it. In the seventh routing
attempt the netlist has 26,649 um2 of cells and macros on the same core,
which starts at 54.08% and ends at 59.12% after routing. The sign-off limits hold the die area to at most
51,241 um2. The core runs from (2.16, 2.16) to (264.384, 190.08) um.

Macros
------

Only ``R0``, ``MY``, ``MX`` and ``R180`` are legal for the macros, and M1 to
M4 are blocked over them. The kit's macros have all their pins on the west
edge on M4, so ``MY`` turns them east.

.. list-table:: Macro placement (``flow/floorplan.tcl``)
   :header-rows: 1
   :widths: 30 14 36 20

   * - Macros
     - Orientation
     - x (um)
     - y (um)
   * - Staging A_0 to A_3
     - ``MY``
     - 17.280, 66.096, 114.912, 163.728
     - 2.16
   * - Staging B_0 to B_3
     - ``R0``
     - 49.248, 98.064, 146.880, 195.696
     - 2.16
   * - Binning, lower and upper
     - ``MY``
     - 32.400
     - 96.48, 143.28
   * - State
     - ``MY``
     - 163.296
     - 168.48

The staging row starts 15 um east of the core edge, which leaves a west strip
for the tile-buffer port registers. Pair k is A_k and B_k facing each other
across a channel of 15.248 um, so both ``rd_out`` ranges sit at the south end
of the channel, where the bank mux register of slice k goes. The backs of
neighbouring pairs are 0.128 um apart after snapping. The row is flush with
the south edge of the core, 84 um tall and 195.1 um wide (17.28 to 212.42 um),
which leaves 52.0 um east of it for the register file and the south pins.

Each channel covers 15.248 x 84 = 1,281 um2. It holds the input registers of
both macros (139 inputs each), the bank mux and its register, and room for
five hold buffers on every macro input, about 450 um2 in all. A keep-out of
1.08 um around every macro leaves the channel rows to these cells, and tap
cells every 25 um keep every cell within the kit's 30 um of a tap, so the
channel rows get taps of their own.

The north band above the staging row is 103.9 um tall and runs the full width.
The two binning macros stand in a column 30 um from the west end of the core,
the upper one flush with the north edge and the lower one abutting it, both
facing east toward the packer and the stream engine. Side by side, the west
macro's 512 data nets had to cross the east one on M6, the only horizontal
layer over a macro, and global routing overflowed there. The overflow was
12,004 with the two facing each other across a 15 um channel and 5,900 with
both facing east. In the column each macro has its own rows, and the overflow
fell to 493 after two global-route iterations
(the run record *First attempt at routing: rebuild, trees and overflow*). In the third routing attempt the lower
macro still sat 2.16 um below the upper one (y = 94.32 um), a gap that the
keep-outs left without rows, and the channel between it and the staging row
overflowed most (146 of 306 in one 20 um square). Abutting the two (commit
e19a2f2) widens that channel from 8.2 to 10.3 um. The state macro sits against
the north edge 30 um east of the center, beside the stage pins and under its
own bus pins.

Placement
---------

Only the macros and pins are fixed, and the placer puts the rest. The table
gives where 80% of each register group landed in the seventh routing attempt
(10th to 90th percentile of the flop positions in its final DEF, the packer
and state capture counted by their own instances). The transport register is
given as placed in the third routing attempt.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Registers
     - x (um)
     - y (um)
   * - ``tbuf_wr`` port register
     - 3 to 14
     - 18 to 168
   * - West skid FIFO
     - 11 to 140
     - 25 to 154
   * - Bank mux registers
     - 37 to 185
     - 9 to 46
   * - Transport register
     - 37 to 186
     - 12 to 44
   * - W FIFO entries
     - 16 to 163
     - 92 to 146
   * - R beat register
     - 213 to 248
     - 95 to 162
   * - W port register
     - 246 to 261
     - 66 to 155
   * - Write tracker
     - 220 to 253
     - 45 to 124
   * - Binning packer
     - 70 to 101
     - 157 to 186
   * - State capture
     - 160 to 202
     - 179 to 187
   * - ``stage_freeze`` registers
     - 130 to 136
     - 187 to 189
   * - Register file
     - 218 to 239
     - 5 to 21

The bank mux registers stay over their channels, and the freeze flops sit
under the stage pins. The ``tbuf_wr`` port register follows its pins over
most of the west edge. The west skid FIFO, however, spreads along the top of
the staging row far from its port register. In
the third attempt the worst setup paths ran from its one head register to the
``tbuf_wr_data`` bits of all four slices, about 190 um apart (-150.6 ps at
SS), so each slice now keeps its own head pointer and fill count (commit
b142243). The W FIFO spreads over most of the north band in the same way.

Pins
----

.. list-table:: Pins (LEF of the seventh routing attempt)
   :header-rows: 1
   :widths: 12 44 10 8 26

   * - Edge
     - Ports
     - Pins
     - Layer
     - Span
   * - West
     - ``tbuf_*``
     - 1,052
     - M4
     - 183.9 um (y 4.1 to 188.1)
   * - East
     - ``axi_*`` (ID width 4)
     - 1,136
     - M4
     - 147.2 um (y 2.0 to 149.2)
   * - North
     - ``bin_*``, ``core_clk``, ``core_rst_n``, ``stage_*``, ``state_*``
     - 450
     - M5
     - x 80.6 to 176.1 in four groups
   * - South
     - ``apb_*``, ``pclk``, ``presetn``, ``scan_clk``, ``test_mode``,
       ``scan_en``, ``scan_in``, ``scan_out``
     - 119
     - M5
     - 11.3 um (x 213.6 to 224.9)

``place_pins`` packs the pins at its minimum distance of two tracks
(0.096 um) within each group on the north and south edges, and at an average
of 0.130 um on the east edge. Packed, the tile-buffer pins took only the
middle of the west edge (y 50.9 to 151.8 um), and global routing overflowed
where their nets met the channel above the staging row. ``flow/floorplan.tcl``
therefore keeps their order and spreads them evenly from 2 um above the core's
bottom to 2 um below its top, 0.144 or 0.192 um apart on track (0.175 um on
average). The north groups are
``bin_*`` over x 80.6 to 105.6 um, ``core_clk`` and ``core_rst_n`` at the
center (x 133.3 um), ``stage_*`` over 135.3 to 140.2 um and ``state_*`` over
163.3 to 176.1 um. *Zouerat-PSS integration notes* gives the budget of each
group.

Signals route on M2 to M7 and clocks on M4 to M7. Traffic over the staging
row uses M5 to M7, and M8 and M9 carry only power.


Power grid and IR drop
======================

The block has one supply pair, VDD and VSS, with no power domains.
``flow/pdn.tcl`` builds the grid below, and the macros get M5 straps of their
own over the rails they bring on M4.

.. list-table:: Power grid
   :header-rows: 1
   :widths: 18 42 20 20

   * - Layer
     - Use
     - Width
     - Pitch
   * - M1, M2
     - Rails on every row
     - 0.018 um
     - 0.54 um
   * - M5
     - Straps over the logic and the macros
     - 0.12 um
     - 5.4 um
   * - M6
     - Straps
     - 0.288 um
     - 5.4 um
   * - M7
     - Straps
     - 0.544 um
     - 10.8 um
   * - M8, M9
     - Mesh, a VDD and VSS pair every 12.5 um, M9 straps as the supply pins
     - 1.6 um
     - 12.5 um

The vias above M6 are given a cut pitch (0.078 um for M6 to M7, 0.114 um
above), because the default via arrays there break the kit's cut spacing.

The core grid stops 0.81 um from each macro, one row height inside the
1.08 um placement keep-out. With the grid's halo equal to the keep-out, the
core M5 straps ended just above the last rail under an SRAM with no room for
a via, and ``pdngen`` trimmed them back to their last connection. That rail
under the lower binning SRAM had 7 vias to the grid between x 30 and 70 um,
against 25 on the rails below, and carried the worst drop of release 1.0
(4.51% on VDD in the peak map). At 0.81 um the straps reach the rail.

The bumps lie on a 50 um pitch over the block, VDD and VSS alternating, at
(25 + 50i, 25 + 50j) um from the block's origin with VDD where i + j is even.
Over the 266.5 x 192.2 um die that is 5 x 4 = 20 bumps, ten of each net. Each
bump has a 16 um pad on M9, which covers two straps of its own net because the
pairs repeat every 12.5 um. ``scripts/bump_sources.tcl`` turns each pad into
20 feed points along those two straps, 200 a net, and writes them into the
``[power]`` table of ``signoff/zouerat_pss.toml``, from which both the
sign-off IR check and ``scripts/ir_map.tcl`` read them.

IR budget
---------

Static IR drop is at most 3% per rail, at 1.25 times the peak power and in
shift. Power is measured at SS, 0.63 V, and the drop is judged there too, so
the limit is 18.9 mV for VDD and 18.9 mV for VSS.

.. list-table:: Power analysed (seventh routing attempt)
   :header-rows: 1
   :widths: 52 24 24

   * - Part
     - Peak save burst
     - Shift
   * - Staging macros, 8 x 2.5 mW (stated)
     - 20.0 mW
     - 20.0 mW
   * - Binning macros, 2 x 2.0 mW (stated)
     - 4.0 mW
     - 4.0 mW
   * - State macro, 0.8 mW (stated)
     - 0.8 mW
     - 0.8 mW
   * - Standard cells, measured at SS
     - 59.4 mW
     - 23.9 mW
   * - Total
     - 84.2 mW
     - 48.7 mW
   * - Analysed (1.25 x peak, shift as is)
     - 105.2 mW
     - 48.7 mW
   * - Current per rail at 0.63 V
     - 167 mA
     - 77 mA

The peak is the steady save burst of the workload run, one buffer filling and
one draining, with each cell's power from the sign-off power check of that
run. Shift
takes OpenSTA's power with every flop and latch output making 0.5 transitions
a 4.0 ns cycle, on the SS parasitics. The SRAM figures are the stated
per-macro powers, not measured ones, and shift counts them in full although
the macros are disabled there. Every IR figure is therefore an estimate.

At the analysed peak each VDD bump carries 16.7 mA on average. The IR maps of
the seventh routing attempt give 1.85% on VDD and 1.82% on VSS at the peak,
and 1.26% and 1.20% in shift. The worst peak drop on VDD is at a cluster node
of the clock tree (``clkcluster_463``) just east of the lower binning SRAM,
at (67.4, 109.4) um, 1.15 points inside the limit. The sign-off IR check of
the same attempt reads 2.04% on VDD and 2.21% on VSS, the latter at the
state SRAM. *Zouerat-PSS integration notes* gives the maps and the sign-off
check's own figures. The
drop above the bump feed points (package, bumps, chip grid) belongs to the
level above, and it adds to ours.


Port budgets
============

Port budgets bind in func and count from the mean clock arrival at the port
registers. What is left inside the block is the period less the outside budget
and the setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 30 24 22 24

   * - Ports
     - Outside budget
     - Clock period
     - Left inside the block
   * - ``tbuf_*``
     - 330 ps
     - 943 ps
     - 585 ps
   * - ``state_*``, ``bin_*``
     - 380 ps
     - 943 ps
     - 535 ps
   * - ``axi_*``
     - 470 ps
     - 943 ps
     - 445 ps
   * - ``stage_*``
     - 510 ps
     - 943 ps
     - 405 ps
   * - ``apb_*``
     - 2.0 ns
     - 5.0 ns
     - 2.85 ns

Every port is registered next to its pin, except that some inputs act in the
cycle they arrive. Each ready input moves its own output register (or the skid
FIFO head, for ``tbuf_wr_ready``), and ``axi_bvalid``, ``axi_bid``,
``axi_rvalid``, ``axi_rid`` and ``axi_rlast`` go straight into the retire
logic. On the AXI and tile-buffer ports these paths have 445 ps and 585 ps,
enough for the retire decision or a buffer tree to 512 register enables. The
tightest registered case is ``stage_freeze``, where 405 ps covers clock to
output and the drive from the monitor at the north center to 16 pins.
