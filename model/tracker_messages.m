-- Write tracker message protocol, save and restore, with a core reset at any point.
-- Covers in-order allocation and retirement (entry i is AXI ID i), AW and AR held until
-- accepted, W beats in AW order, B and R in any order across IDs, R beats interleaved across
-- IDs, error responses, the cleared header first and the valid header last, and a core reset
-- that keeps the AXI port counts, sends zero W beats for owed beats and drops every response.
-- Each rule is one message or one internal step, so several steps of one cycle interleave in
-- every order, which covers more orders than the hardware allows.
-- Left out: cycle timing, data values and CRCs (a beat carries its burst and beat number),
-- the header check on a restore, the stage and tile-buffer sides, and the APB and freeze logic.
-- A burst has BEATS beats instead of four.

const
  ENTRIES: 2;
  DATA_BURSTS: 3;
  BEATS: 2;

  -- Faulty memory that may repeat one B response per operation, expected to fail.
  REPEATED_B: false;

type
  EntryId: 0..ENTRIES-1;
  EntryCount: 0..ENTRIES;
  Burst: 0..DATA_BURSTS+1;
  BurstCount: 0..DATA_BURSTS+2;
  DataBurst: 1..DATA_BURSTS;
  BeatNum: 0..BEATS-1;
  BeatCount: 0..BEATS;
  OwedBeats: 0..ENTRIES*BEATS;

  Operation: enum { IDLE, SAVE, RESTORE };
  Response: enum { OKAY, FAIL };
  SlavePhase: enum { FREE, WDATA, BRESP, RDATA };
  HeaderImage: enum { NOT_VALID, VALID_OLD, VALID };
  DataImage: enum { OLD, CURRENT, ZERO };

  Request: record
    valid: boolean;
    id: EntryId;
    gen: boolean;
    burst: Burst;
  end;

  Entry: record
    busy: boolean;
    burst: Burst;
    beats: BeatCount;
    done: boolean;
    failed: boolean;
  end;

  SlaveBurst: record
    phase: SlavePhase;
    gen: boolean;
    burst: Burst;
    beats: BeatCount;
    zero: boolean;
    answered: boolean;
  end;

var
  -- core
  operation: Operation;
  gen: boolean;
  in_reset: boolean;
  failed: boolean;
  header_failed: boolean;
  allocated: BurstCount;
  retired: BurstCount;
  entries: array [EntryId] of Entry;
  head: EntryId;
  count: EntryCount;
  w_burst: BurstCount;
  w_beat: BeatNum;
  repeat_left: boolean;

  -- AXI port, reset only at power-on
  aw: Request;
  ar: Request;
  b_owed: EntryCount;
  r_owed: EntryCount;
  w_owed: OwedBeats;

  -- interconnect and memory
  slave: array [EntryId] of SlaveBurst;
  w_order: array [EntryId] of EntryId;
  w_waiting: EntryCount;
  header_image: HeaderImage;
  data_image: array [DataBurst] of DataImage;

procedure ClearEntry(e: EntryId);
begin
  undefine entries[e];
  entries[e].busy := false;
end;

procedure ClearRequest(var r: Request);
begin
  undefine r;
  r.valid := false;
end;

procedure ClearSlave(i: EntryId);
begin
  undefine slave[i];
  slave[i].phase := FREE;
end;

procedure ClearCore();
begin
  operation := IDLE;
  undefine failed;
  undefine header_failed;
  undefine allocated;
  undefine retired;
  for e: EntryId do
    ClearEntry(e);
  end;
  head := 0;
  count := 0;
  undefine w_burst;
  undefine w_beat;
  undefine repeat_left;
end;

function PortQuiet(): boolean;
begin
  return !aw.valid & !ar.valid & b_owed = 0 & r_owed = 0 & w_owed = 0;
end;

function WritesOutstanding(): OwedBeats;
var
  n: OwedBeats;
begin
  n := aw.valid ? 1 : 0;
  for i: EntryId do
    if slave[i].phase = WDATA | slave[i].phase = BRESP then
      n := n + 1;
    end;
  end;
  return n;
end;

function ReadsOutstanding(): OwedBeats;
var
  n: OwedBeats;
begin
  n := ar.valid ? 1 : 0;
  for i: EntryId do
    if slave[i].phase = RDATA then
      n := n + 1;
    end;
  end;
  return n;
end;

function BeatsOwed(): OwedBeats;
var
  n: OwedBeats;
begin
  n := aw.valid ? BEATS : 0;
  for i: EntryId do
    if slave[i].phase = WDATA then
      n := n + BEATS - slave[i].beats;
    end;
  end;
  return n;
end;

-- next burst the sequencer may allocate now
function MayAllocate(): boolean;
begin
  if operation = SAVE then
    if allocated = 0 then
      return true;
    elsif allocated <= DATA_BURSTS then
      return retired >= 1 & !header_failed;
    elsif allocated = DATA_BURSTS + 1 then
      return retired = DATA_BURSTS + 1 & !failed;
    else
      return false;
    end;
  elsif operation = RESTORE then
    if allocated = 0 then
      return true;
    elsif allocated <= DATA_BURSTS then
      return retired >= 1 & !failed;
    else
      return false;
    end;
  else
    return false;
  end;
end;

-- no burst left to send or to answer
function Finished(): boolean;
begin
  if count != 0 | retired != allocated then
    return false;
  end;
  if operation = SAVE then
    return allocated = DATA_BURSTS + 2 | (allocated = 1 & header_failed)
           | (allocated = DATA_BURSTS + 1 & failed);
  else
    return allocated = DATA_BURSTS + 1 | (allocated = 1 & failed);
  end;
end;

startstate "power on"
begin
  ClearCore();
  gen := false;
  in_reset := false;
  ClearRequest(aw);
  ClearRequest(ar);
  b_owed := 0;
  r_owed := 0;
  w_owed := 0;
  for i: EntryId do
    ClearSlave(i);
    w_order[i] := 0;
  end;
  w_waiting := 0;
  header_image := NOT_VALID;
  for d: DataBurst do
    data_image[d] := OLD;
  end;
end;

-- operation start

ruleset kind: Operation do
  rule "start"
    kind != IDLE & operation = IDLE & !in_reset
  ==>
  begin
    operation := kind;
    gen := !gen;
    failed := false;
    header_failed := false;
    allocated := 0;
    retired := 0;
    if kind = SAVE then
      w_burst := 0;
      w_beat := 0;
    end;
    repeat_left := REPEATED_B;
    if header_image = VALID then
      header_image := VALID_OLD;
    end;
    for d: DataBurst do
      data_image[d] := OLD;
    end;
  end;
end;

-- tracker allocation, loads the AW or AR register

rule "allocate"
  operation != IDLE & !in_reset & count < ENTRIES & MayAllocate()
  & (operation = SAVE -> !aw.valid) & (operation = RESTORE -> !ar.valid)
==>
var
  tail: EntryId;
begin
  if operation = SAVE & allocated = DATA_BURSTS + 1 then
    for d: DataBurst do
      if data_image[d] != CURRENT then
        error "valid header sent before every data burst is in memory";
      end;
    end;
  end;
  if (operation = SAVE & b_owed = ENTRIES) | (operation = RESTORE & r_owed = ENTRIES) then
    error "ID allocated again while its burst is still outstanding at the port";
  end;
  tail := (head + count) % ENTRIES;
  entries[tail].busy := true;
  entries[tail].burst := allocated;
  entries[tail].beats := 0;
  entries[tail].done := false;
  entries[tail].failed := false;
  count := count + 1;
  if operation = SAVE then
    aw.valid := true;
    aw.id := tail;
    aw.gen := gen;
    aw.burst := allocated;
    b_owed := b_owed + 1;
    w_owed := w_owed + BEATS;
  else
    ar.valid := true;
    ar.id := tail;
    ar.gen := gen;
    ar.burst := allocated;
    r_owed := r_owed + 1;
  end;
  allocated := allocated + 1;
end;

-- address handshakes

rule "AW accepted"
  aw.valid
==>
begin
  if slave[aw.id].phase != FREE then
    error "second burst outstanding on one write ID";
  end;
  slave[aw.id].phase := WDATA;
  slave[aw.id].gen := aw.gen;
  slave[aw.id].burst := aw.burst;
  slave[aw.id].beats := 0;
  slave[aw.id].zero := false;
  if !REPEATED_B then
    undefine slave[aw.id].answered;
  end;
  w_order[w_waiting] := aw.id;
  w_waiting := w_waiting + 1;
  ClearRequest(aw);
end;

rule "AR accepted"
  ar.valid
==>
begin
  if slave[ar.id].phase != FREE then
    error "second burst outstanding on one read ID";
  end;
  slave[ar.id].phase := RDATA;
  slave[ar.id].gen := ar.gen;
  slave[ar.id].burst := ar.burst;
  slave[ar.id].beats := 0;
  undefine slave[ar.id].zero;
  undefine slave[ar.id].answered;
  ClearRequest(ar);
end;

-- W beat, in AW order; zero data while the core is in reset

rule "W beat"
  w_waiting > 0 & w_owed > 0 & (in_reset | (operation = SAVE & w_burst < allocated))
==>
var
  target: EntryId;
begin
  target := w_order[0];
  if in_reset then
    slave[target].zero := true;
  else
    if slave[target].gen != gen | slave[target].burst != w_burst | slave[target].beats != w_beat then
      error "W beat lands in another burst";
    end;
    if w_beat = BEATS - 1 then
      w_beat := 0;
      w_burst := w_burst + 1;
    else
      w_beat := w_beat + 1;
    end;
  end;
  w_owed := w_owed - 1;
  slave[target].beats := slave[target].beats + 1;
  if slave[target].beats = BEATS then
    slave[target].phase := BRESP;
    for i: EntryId do
      if i + 1 < ENTRIES then
        w_order[i] := w_order[i + 1];
      end;
    end;
    w_order[ENTRIES - 1] := 0;
    w_waiting := w_waiting - 1;
  end;
end;

-- B response, any ID in any order; the memory takes the data only on OKAY

ruleset i: EntryId; response: Response do
  rule "B response"
    slave[i].phase = BRESP
  ==>
  begin
    if response = OKAY then
      if slave[i].burst = 0 then
        header_image := NOT_VALID;
      elsif slave[i].burst = DATA_BURSTS + 1 then
        if slave[i].zero then
          header_image := NOT_VALID;
        else
          header_image := VALID;
        end;
      else
        data_image[slave[i].burst] := slave[i].zero ? ZERO : CURRENT;
      end;
    end;
    ClearSlave(i);
    if REPEATED_B then
      slave[i].answered := true;
    end;

    b_owed := b_owed - 1;
    if !in_reset then
      if !(entries[i].busy & operation = SAVE) | entries[i].done then
        if !REPEATED_B then
          error "B response for an ID with no outstanding write";
        end;
        if operation != IDLE then
          failed := true;
        end;
      else
        entries[i].done := true;
        entries[i].failed := response = FAIL;
      end;
    end;
  end;
end;

-- a repeated B: accepted and dropped as a protocol error when no write is outstanding on the ID,
-- indistinguishable from the real response when the ID has been reallocated

ruleset i: EntryId do
  rule "repeated B"
    REPEATED_B & operation = SAVE & !in_reset & repeat_left
    & !isundefined(slave[i].answered)
  ==>
  begin
    repeat_left := false;
    if entries[i].busy & !entries[i].done & !(aw.valid & aw.id = i) then
      entries[i].done := true;
      entries[i].failed := false;
    else
      failed := true;
    end;
  end;
end;

-- R beat, interleaved across IDs, in order within one ID; each beat is written at once to the
-- destination that its entry names

ruleset i: EntryId; response: Response do
  rule "R beat"
    slave[i].phase = RDATA
  ==>
  var
    last: boolean;
    beat: BeatNum;
    source_gen: boolean;
    source_burst: Burst;
  begin
    beat := slave[i].beats;
    source_gen := slave[i].gen;
    source_burst := slave[i].burst;
    last := beat = BEATS - 1;
    if last then
      ClearSlave(i);
      r_owed := r_owed - 1;
    else
      slave[i].beats := slave[i].beats + 1;
    end;

    if !in_reset then
      if !(entries[i].busy & operation = RESTORE) then
        error "R beat for an ID with no outstanding read";
      end;
      if entries[i].done then
        error "R beat after the last beat of its read";
      end;
      if source_gen != gen | entries[i].burst != source_burst | entries[i].beats != beat then
        error "R beat written to another beat's destination";
      end;
      entries[i].beats := entries[i].beats + 1;
      if response = FAIL then
        entries[i].failed := true;
      end;
      if last then
        entries[i].done := true;
      end;
    end;
  end;
end;

-- retirement at the head, in allocation order

rule "retire"
  !in_reset & count > 0 & entries[head].done
==>
begin
  if entries[head].burst != retired then
    error "retirement out of allocation order";
  end;
  if entries[head].failed then
    failed := true;
    if entries[head].burst = 0 then
      header_failed := true;
    end;
  end;
  ClearEntry(head);
  head := (head + 1) % ENTRIES;
  count := count - 1;
  retired := retired + 1;
end;

rule "operation ends"
  operation != IDLE & !in_reset & Finished()
==>
begin
  ClearCore();
end;

-- core reset alone: the port keeps its registers and counts

rule "core reset"
  operation != IDLE & !in_reset
==>
begin
  ClearCore();
  in_reset := true;
end;

rule "core reset released"
  in_reset & PortQuiet()
==>
begin
  in_reset := false;
end;

-- ownership and port bookkeeping

invariant "tracker entry matches the burst on its ID"
  forall e: EntryId do
    (entries[e].busy & !entries[e].done & !in_reset) ->
      ((aw.valid & aw.id = e & aw.burst = entries[e].burst & aw.gen = gen)
       | (ar.valid & ar.id = e & ar.burst = entries[e].burst & ar.gen = gen)
       | (slave[e].phase != FREE & slave[e].burst = entries[e].burst & slave[e].gen = gen))
  end;

invariant "port counts match the interconnect"
  b_owed = WritesOutstanding() & r_owed = ReadsOutstanding() & w_owed = BeatsOwed();

invariant "no stale response while an operation runs"
  (operation != IDLE & !in_reset) ->
    forall i: EntryId do
      (slave[i].phase != FREE -> slave[i].gen = gen) & (aw.valid -> aw.gen = gen) & (ar.valid -> ar.gen = gen)
    end;

-- data and order in the image

invariant "valid header only over complete data"
  header_image = VALID -> forall d: DataBurst do data_image[d] = CURRENT end;

invariant "older valid header never over new data"
  header_image = VALID_OLD -> forall d: DataBurst do data_image[d] = OLD end;

liveness "operation ends and the port drains"
  operation = IDLE & !in_reset;
