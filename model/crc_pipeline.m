-- Restore CRC pipeline of the write tracker, one rule firing per core cycle.
-- Covers R beats at the pins (interleaved across IDs, in order within an ID), retirement and
-- reallocation at the pins, the beat input register, the L512 register, the one-cycle
-- read-modify-write of the partial CRC, the fold queue and the section fold. A burst that
-- retires with beats still in the pipeline moves its partial CRC into its fold slot, and the
-- remaining beats of that burst update the slot instead of the reallocated entry.
-- A partial CRC is abstracted as the in-order prefix of its own burst's beats, and the section
-- CRC as the number of whole bursts folded in address order.
-- Left out: CRC arithmetic, R error responses (they do not touch the CRC path), more than one
-- section, rready and arready back-pressure (a cycle without a beat stands for both) and the
-- comparison with the header.

const
  ENTRIES: 2;
  BURSTS: 3;
  BEATS: 4;
  FOLD_DEPTH: 2;

  -- Faulty variants, each expected to fail. SPLIT_RMW reads the partial CRC one stage before
  -- it is written, with no bypass. LATE_STEER misses a burst that retires in the same cycle
  -- as a beat of it is in the read-modify-write stage.
  SPLIT_RMW: false;
  LATE_STEER: false;

type
  EntryId: 0..ENTRIES-1;
  Source: 0..ENTRIES;
  EntryCount: 0..ENTRIES;
  BurstNum: 0..BURSTS-1;
  BurstCount: 0..BURSTS;
  BeatNum: 0..BEATS-1;
  BeatCount: 0..BEATS;
  SlotNum: 0..FOLD_DEPTH-1;
  SlotCount: 0..FOLD_DEPTH;

  Partial: record
    burst: BurstNum;
    beats: BeatCount;
  end;

  Stage: record
    valid: boolean;
    entry: EntryId;
    burst: BurstNum;
    index: BeatNum;
    read: Partial;
  end;

  Entry: record
    busy: boolean;
    burst: BurstNum;
    accepted: boolean;
    sent: BeatCount;
    done: boolean;
    partial: Partial;
  end;

  FoldSlot: record
    entry: EntryId;
    burst: BurstNum;
    ready: boolean;
    partial: Partial;
  end;

var
  entries: array [EntryId] of Entry;
  head: EntryId;
  count: EntryCount;
  allocated: BurstCount;
  captured: Stage;
  reduced: Stage;
  queue: array [SlotNum] of FoldSlot;
  queued: SlotCount;
  folded: BurstCount;

procedure ClearEntry(e: EntryId);
begin
  undefine entries[e];
  entries[e].busy := false;
end;

procedure ClearStage(var s: Stage);
begin
  undefine s;
  s.valid := false;
end;

procedure Restart();
begin
  for e: EntryId do
    ClearEntry(e);
  end;
  head := 0;
  count := 0;
  allocated := 0;
  ClearStage(captured);
  ClearStage(reduced);
  undefine queue;
  queued := 0;
  folded := 0;
end;

function InFlight(e: EntryId; s: Stage): boolean;
begin
  return s.valid & s.entry = e;
end;

startstate "idle"
begin
  Restart();
end;

ruleset source: Source do
  rule "cycle"
    source = ENTRIES | (entries[source].busy & entries[source].accepted & entries[source].sent < BEATS)
  ==>
  var
    pins: Stage;
    early: Partial;
    result: Partial;
    slot: FoldSlot;
    pop: boolean;
    pending: boolean;
    matched: boolean;
    target: SlotNum;
    position: 0..FOLD_DEPTH;
    retiring: EntryId;
    tail: EntryId;
  begin
    -- fold, from the queue head as it was at the start of the cycle
    pop := queued > 0 & queue[0].ready;
    if pop then
      if queue[0].partial.burst != folded | queue[0].partial.beats != BEATS then
        error "section fold takes a wrong or incomplete burst";
      end;
      folded := folded + 1;
      for i: SlotNum do
        if i < FOLD_DEPTH - 1 then
          queue[i] := queue[i + 1];
        end;
      end;
      undefine queue[FOLD_DEPTH - 1];
      queued := queued - 1;
    end;

    -- partial CRC read one stage early, split variant only
    undefine early;
    if captured.valid then
      if !isundefined(entries[captured.entry].partial.burst) then
        early := entries[captured.entry].partial;
      end;
      for i: SlotNum do
        if i < queued then
          if !queue[i].ready & queue[i].entry = captured.entry then
            early := queue[i].partial;
          end;
        end;
      end;
    end;

    -- R beat at the pins
    ClearStage(pins);
    if source != ENTRIES then
      pins.valid := true;
      pins.entry := source;
      pins.burst := entries[source].burst;
      pins.index := entries[source].sent;
      entries[source].sent := entries[source].sent + 1;
      if entries[source].sent = BEATS then
        entries[source].done := true;
      end;
    end;

    -- retire the head, from the pins, in the same cycle
    if count > 0 & entries[head].done then
      retiring := head;
      pending := InFlight(retiring, pins) | InFlight(retiring, captured);
      if !LATE_STEER then
        pending := pending | InFlight(retiring, reduced);
      end;
      undefine slot;
      slot.entry := retiring;
      slot.burst := entries[retiring].burst;
      slot.ready := !pending;
      if !isundefined(entries[retiring].partial.burst) then
        slot.partial := entries[retiring].partial;
      end;
      position := queued;
      if position = FOLD_DEPTH then
        error "fold queue overflow";
      end;
      for i: SlotNum do
        if i = position then
          queue[i] := slot;
        end;
      end;
      queued := queued + 1;
      ClearEntry(retiring);
      head := (head + 1) % ENTRIES;
      count := count - 1;
    end;

    -- read-modify-write stage, on the entry or on the fold slot that took over its burst
    if reduced.valid then
      matched := false;
      for i: SlotNum do
        if i < queued then
          if !queue[i].ready & queue[i].entry = reduced.entry then
            if matched then
              error "two fold slots wait for one entry";
            end;
            matched := true;
            target := i;
          end;
        end;
      end;
      undefine result;
      if reduced.index = 0 then
        result.burst := reduced.burst;
        result.beats := 1;
      else
        if SPLIT_RMW then
          if !isundefined(reduced.read.burst) then
            result := reduced.read;
          end;
        elsif matched then
          if !isundefined(queue[target].partial.burst) then
            result := queue[target].partial;
          end;
        else
          if !isundefined(entries[reduced.entry].partial.burst) then
            result := entries[reduced.entry].partial;
          end;
        end;
        if isundefined(result.burst) then
          error "partial CRC read before the burst's first beat was written";
        end;
        if result.burst != reduced.burst | result.beats != reduced.index then
          error "beat folded into a partial CRC that lacks an earlier beat or belongs to another burst";
        end;
        result.beats := result.beats + 1;
      end;
      if matched then
        if queue[target].burst != reduced.burst then
          error "fold slot updated by another burst";
        end;
        queue[target].partial := result;
        queue[target].ready := reduced.index = BEATS - 1;
      else
        if !entries[reduced.entry].busy then
          error "partial CRC written to a retired entry";
        end;
        if entries[reduced.entry].burst != reduced.burst then
          error "partial CRC written to an entry that now holds another burst";
        end;
        entries[reduced.entry].partial := result;
      end;
    end;

    -- AR handshake one cycle after allocation (arready high)
    for e: EntryId do
      if entries[e].busy then
        entries[e].accepted := true;
      end;
    end;

    -- allocate the next burst, possibly into the entry freed above
    if count < ENTRIES & allocated < BURSTS then
      tail := (head + count) % ENTRIES;
      undefine entries[tail];
      entries[tail].busy := true;
      entries[tail].burst := allocated;
      entries[tail].accepted := false;
      entries[tail].sent := 0;
      entries[tail].done := false;
      allocated := allocated + 1;
      count := count + 1;
    end;

    -- pipeline registers
    reduced := captured;
    if reduced.valid & SPLIT_RMW & reduced.index != 0 then
      reduced.read := early;
    else
      undefine reduced.read;
    end;
    captured := pins;
    if !captured.valid then
      ClearStage(captured);
    end;

    -- section complete: the CRC matches, start the next restore
    if folded = BURSTS then
      if count != 0 | queued != 0 | captured.valid | reduced.valid then
        error "section folded while bursts are still in flight";
      end;
      Restart();
    end;
  end;
end;

invariant "one burst per entry"
  forall e: EntryId do
    entries[e].busy -> (entries[e].burst % ENTRIES = e & entries[e].burst + ENTRIES >= allocated
                        & entries[e].burst < allocated)
  end;

invariant "retirement in allocation order"
  count = 0 | entries[head].burst = allocated - count;

invariant "fold queue in retirement order"
  forall i: SlotNum do
    i < queued -> queue[i].burst = folded + i
  end;

liveness "restore completes"
  folded = BURSTS - 1 & queued = 1 & queue[0].ready;
