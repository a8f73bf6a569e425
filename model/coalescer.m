-- Coalescer lookup and allocate pipeline

-- Left out of this model, to keep it small:
--   2 entries, 3 line addresses and 2 stream ports stand for 16, 2^35 and 4
--   one word per line, so a word offset is not modelled
--   at most 2 gathers per port from issue to answer, tags counted modulo 4
--   the stream port arbiter, the line fill queue and the AXI4 port stage,
--   which only add delay before a fill returns
--   core reset

const
  ENTRIES: 2;
  LINES: 3;
  PORTS: 2;
  QUEUE_DEPTH: 2;
  TAGS: 4;
  MAX_WAITING: PORTS * QUEUE_DEPTH;

type
  EntryId: 0..ENTRIES-1;
  LineId: 0..LINES-1;
  PortId: 0..PORTS-1;
  Tag: 0..TAGS-1;
  Slot: 0..QUEUE_DEPTH-1;
  Waiting: 0..MAX_WAITING;
  Occupancy: 0..QUEUE_DEPTH;

  EntryState: record
    live: boolean;
    line: LineId;
    arrived: boolean;
    data: LineId;
    waiting: Waiting;
  end;

  Fill: record
    valid: boolean;
    line: LineId;
  end;

  LookupStage: record
    valid: boolean;
    port: PortId;
    line: LineId;
    tag: Tag;
  end;

  AllocateStage: record
    valid: boolean;
    port: PortId;
    line: LineId;
    tag: Tag;
    match: array [EntryId] of boolean;
  end;

  QueueItem: record
    entry: EntryId;
    line: LineId;
    tag: Tag;
  end;

  ResponseQueue: record
    items: array [Slot] of QueueItem;
    count: Occupancy;
  end;

var
  table: array [EntryId] of EntryState;
  fills: array [EntryId] of Fill;
  lookup: LookupStage;
  allocate: AllocateStage;
  queues: array [PortId] of ResponseQueue;
  in_flight: array [PortId] of Occupancy;
  next_tag: array [PortId] of Tag;
  expected_tag: array [PortId] of Tag;

-- Clear idle fields so that equal states compare equal
procedure Canonicalize();
begin
  for e: EntryId do
    if !table[e].live then
      undefine table[e].line;
      undefine table[e].data;
      table[e].arrived := false;
      table[e].waiting := 0;
    elsif !table[e].arrived then
      undefine table[e].data;
    end;
    if !fills[e].valid then
      undefine fills[e].line;
    end;
  end;
  if !lookup.valid then
    undefine lookup.port;
    undefine lookup.line;
    undefine lookup.tag;
  end;
  if !allocate.valid then
    undefine allocate.port;
    undefine allocate.line;
    undefine allocate.tag;
    for e: EntryId do
      allocate.match[e] := false;
    end;
  end;
  for p: PortId do
    for s: Slot do
      if s >= queues[p].count then
        undefine queues[p].items[s];
      end;
    end;
  end;
end;

function AnyMatch(): boolean;
begin
  for e: EntryId do
    if allocate.match[e] then
      return true;
    end;
  end;
  return false;
end;

function FirstFree(): EntryId;
begin
  for e: EntryId do
    if !table[e].live then
      return e;
    end;
  end;
  return 0;
end;

function AnyFree(): boolean;
begin
  for e: EntryId do
    if !table[e].live then
      return true;
    end;
  end;
  return false;
end;

function QueuedOn(e: EntryId): Waiting;
var
  count: Waiting;
begin
  count := 0;
  for p: PortId do
    for s: Slot do
      if s < queues[p].count then
        if queues[p].items[s].entry = e then
          count := count + 1;
        end;
      end;
    end;
  end;
  return count;
end;

startstate
begin
  for e: EntryId do
    table[e].live := false;
    table[e].arrived := false;
    table[e].waiting := 0;
    fills[e].valid := false;
  end;
  lookup.valid := false;
  allocate.valid := false;
  for p: PortId do
    queues[p].count := 0;
    in_flight[p] := 0;
    next_tag[p] := 0;
    expected_tag[p] := 0;
  end;
  Canonicalize();
end;

-- One clock cycle. The parameters are the inputs of the cycle: a new
-- request (port PORTS is none), a returning line fill (ENTRIES is none),
-- and the port whose head gather is answered (PORTS is none).
ruleset request_port: 0..PORTS; request_line: LineId; fill_entry: 0..ENTRIES; answer_port: 0..PORTS do
rule "clock"
  (request_port = PORTS
   | (in_flight[request_port] < QUEUE_DEPTH))
  & (request_port < PORTS | request_line = 0)
  & (fill_entry = ENTRIES | fills[fill_entry].valid)
  & (answer_port = PORTS
     | (queues[answer_port].count > 0
        & table[queues[answer_port].items[0].entry].arrived))
==>
var
  answers: array [EntryId] of Waiting;
  joins: array [EntryId] of Waiting;
  freeing: array [EntryId] of boolean;
  stall: boolean;
  chosen: EntryId;
  chosen_valid: boolean;
  head: QueueItem;
  total: 0..MAX_WAITING+1;
  next_allocate: AllocateStage;
  advance: boolean;
begin
  for e: EntryId do
    answers[e] := 0;
    joins[e] := 0;
    freeing[e] := false;
  end;
  stall := false;
  chosen_valid := false;
  chosen := 0;

  -- Answer one head gather
  if answer_port < PORTS then
    head := queues[answer_port].items[0];
    assert table[head.entry].live "answer from a free entry";
    assert table[head.entry].data = head.line "gather got the data of another line";
    assert head.tag = expected_tag[answer_port] "gathers answered out of request order";
    expected_tag[answer_port] := (expected_tag[answer_port] + 1) % TAGS;
    for s: Slot do
      if s + 1 < queues[answer_port].count then
        queues[answer_port].items[s] := queues[answer_port].items[s + 1];
      end;
    end;
    queues[answer_port].count := queues[answer_port].count - 1;
    in_flight[answer_port] := in_flight[answer_port] - 1;
    answers[head.entry] := answers[head.entry] + 1;
  end;

  -- Join or allocate in the allocate stage
  if allocate.valid then
    if AnyMatch() then
      for e: EntryId do
        if allocate.match[e] then
          assert !chosen_valid "request matches two entries";
          assert table[e].live "request joins a free entry";
          assert table[e].line = allocate.line "request joins an entry of another line";
          chosen := e;
          chosen_valid := true;
        end;
      end;
      joins[chosen] := 1;
    elsif AnyFree() then
      chosen := FirstFree();
      chosen_valid := true;
      assert !fills[chosen].valid "second line fill for one entry";
      fills[chosen].valid := true;
      fills[chosen].line := allocate.line;
    else
      cover "new line waits for a free entry" true;
      stall := true;
    end;
    if !stall then
      assert queues[allocate.port].count < QUEUE_DEPTH "response queue overflow";
      queues[allocate.port].items[queues[allocate.port].count].entry := chosen;
      queues[allocate.port].items[queues[allocate.port].count].line := allocate.line;
      queues[allocate.port].items[queues[allocate.port].count].tag := allocate.tag;
      queues[allocate.port].count := queues[allocate.port].count + 1;
    end;
  end;

  -- Find entries that free this cycle
  for e: EntryId do
    if table[e].live then
      total := table[e].waiting + joins[e];
      assert total >= answers[e] "more answers than waiting requests";
      if table[e].arrived & total = answers[e] then
        freeing[e] := true;
      end;
    end;
  end;

  -- Look up the request behind, with both bypasses
  advance := !allocate.valid | !stall;
  if lookup.valid & advance then
    for e: EntryId do
      cover "lookup skips a freeing entry" table[e].live & table[e].line = lookup.line & freeing[e];
    end;
    cover "request joins the entry allocated just ahead"
      chosen_valid & allocate.line = lookup.line & !AnyMatch();
    next_allocate.valid := true;
    next_allocate.port := lookup.port;
    next_allocate.line := lookup.line;
    next_allocate.tag := lookup.tag;
    for e: EntryId do
      next_allocate.match[e] :=
        (table[e].live & table[e].line = lookup.line & !freeing[e])
        | (chosen_valid & allocate.line = lookup.line & chosen = e);
    end;
  elsif advance then
    next_allocate.valid := false;
  else
    next_allocate := allocate;
  end;

  -- Update the entry table
  for e: EntryId do
    if table[e].live then
      table[e].waiting := table[e].waiting + joins[e] - answers[e];
      if freeing[e] then
        table[e].live := false;
      end;
    end;
  end;
  if allocate.valid & !stall & !AnyMatch() then
    table[chosen].live := true;
    table[chosen].line := allocate.line;
    table[chosen].arrived := false;
    table[chosen].waiting := 1;
  end;

  -- Deliver a line fill
  if fill_entry < ENTRIES then
    assert table[fill_entry].live "line fill for a free entry";
    assert !table[fill_entry].arrived "line fill for an entry that holds its data";
    assert table[fill_entry].line = fills[fill_entry].line "line fill for an entry of another line";
    table[fill_entry].arrived := true;
    table[fill_entry].data := fills[fill_entry].line;
    fills[fill_entry].valid := false;
  end;

  -- Move the pipeline
  allocate := next_allocate;
  if lookup.valid & !advance then
    assert request_port = PORTS "request taken while the lookup stage is held";
  elsif request_port < PORTS then
    lookup.valid := true;
    lookup.port := request_port;
    lookup.line := request_line;
    lookup.tag := next_tag[request_port];
    next_tag[request_port] := (next_tag[request_port] + 1) % TAGS;
    in_flight[request_port] := in_flight[request_port] + 1;
  elsif advance then
    lookup.valid := false;
  end;

  Canonicalize();
end;
end;

-- Checks
invariant "two live entries for one line"
  forall a: EntryId do forall b: EntryId do
    (a != b & table[a].live & table[b].live) -> table[a].line != table[b].line
  end end;

invariant "queued gather on a free or reused entry"
  forall p: PortId do forall s: Slot do
    s < queues[p].count
    -> (table[queues[p].items[s].entry].live
        & table[queues[p].items[s].entry].line = queues[p].items[s].line)
  end end;

invariant "waiting count differs from the queued gathers"
  forall e: EntryId do
    table[e].live -> table[e].waiting = QueuedOn(e)
  end;

invariant "fill outstanding for an entry that is not waiting for it"
  forall e: EntryId do
    fills[e].valid -> (table[e].live & !table[e].arrived)
  end;

liveness "every gather is answered and every entry frees"
  !lookup.valid & !allocate.valid
  & (forall p: PortId do in_flight[p] = 0 end)
  & (forall e: EntryId do !table[e].live end);
