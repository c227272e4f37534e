const
  ID_COUNT: 2;
  TAG_COUNT: 3;
  SLOT_COUNT: 4;
  ID_DEPTH: 2;              -- bursts outstanding per ID
  BURST_MAX: 2;             -- beats in a burst
  DATA_DEPTH: 3;            -- read-data FIFO entries, also the credits
  BURST_LIVE_MAX: 15;       -- bursts between issue and the fabric
  BOUND: 7;                 -- bus cycles from the R port register to the FIFO write

type
  AxiId: 0..ID_COUNT-1;
  NocChoice: 0..ID_COUNT;   -- ID_COUNT is no beat
  Tag: 0..TAG_COUNT-1;
  Slot: 0..SLOT_COUNT-1;
  SlotCount: 0..SLOT_COUNT;
  Burst: 0..BURST_LIVE_MAX-1;   -- counted from the oldest burst the fabric still expects
  BurstLength: 1..BURST_MAX;
  Offer: 0..BURST_MAX;      -- burst length, 0 for none
  Credit: 0..DATA_DEPTH;
  Age: 0..BOUND;

  -- Data that the NoC returns, and what the fabric must see with it
  Beat: record
    stale: boolean;         -- of a burst issued before a fabric reset
    burst: Burst;
    position: 0..BURST_MAX-1;
    burst_end: boolean;
    expect_last: boolean;   -- RD_LAST that the fabric expects
  end;

  PortRegister: record
    valid: boolean;
    id: AxiId;
    tag: Tag;               -- for the order check only
    rlast: boolean;
    beat: Beat;
  end;

  SlotRegister: record
    valid: boolean;
    slot: Slot;
    tag: Tag;
    rlast: boolean;
    request_last: boolean;  -- request table read data
    beat: Beat;
  end;

  DataRegister: record
    valid: boolean;
    last: boolean;          -- RD_LAST
    beat: Beat;
    timed: boolean;         -- completed the head with a credit free
    age: Age;
  end;

  SlotState: enum { slot_free, slot_reserved, slot_written };

  ReorderSlot: record
    state: SlotState;       -- slot_written is the valid bit
    owner: Tag;
    last: boolean;
    beat: Beat;
    timed: boolean;
    age: Age;
  end;

  QueueEntry: record
    tag: Tag;
    base: Slot;
    length: BurstLength;
  end;

  IdQueue: record
    count: 0..ID_DEPTH;
    entry: array[0..ID_DEPTH-1] of QueueEntry;
    received: 0..BURST_MAX-1;
  end;

  TableEntry: record
    busy: boolean;
    request_last: boolean;
  end;

  -- AR as the NoC holds it
  Address: record
    tag: Tag;
    stale: boolean;
    burst: Burst;
    length: BurstLength;
    request_last: boolean;
  end;

  NocQueue: record
    count: 0..ID_DEPTH;
    entry: array[0..ID_DEPTH-1] of Address;
    sent: 0..BURST_MAX-1;
  end;

  FifoEntry: record
    visible: boolean;       -- write pointer published
    last: boolean;
    beat: Beat;
  end;

var
  -- FABRIC SIDE
  fabric_down: boolean;
  held: boolean;            -- a bus cycle has passed with fabric_down high
  fifo: array[0..DATA_DEPTH-1] of FifoEntry;
  fifo_count: Credit;
  delivered: 0..BURST_MAX-1;
  live: 0..BURST_LIVE_MAX;

  -- ISSUE
  drain: boolean;
  table: array[Tag] of TableEntry;
  queue: array[AxiId] of IdQueue;

  -- RESPONSE LOOP
  port: PortRegister;       -- cycle 0
  computed: SlotRegister;   -- cycle 2
  rob: array[Slot] of ReorderSlot;
  head: Slot;
  tail: Slot;
  used: SlotCount;
  credits: Credit;
  reading: DataRegister;    -- cycle 4, register-file data out
  output: DataRegister;     -- cycle 5, output register

  -- NOC
  noc: array[AxiId] of NocQueue;

function Outstanding(): boolean;
begin
  return exists id: AxiId do queue[id].count > 0 end;
end;

function LeastLoaded(): AxiId;
var
  best: AxiId;
begin
  best := 0;
  for id: AxiId do
    if queue[id].count < queue[best].count then
      best := id;
    end;
  end;
  return best;
end;

function FreeTag(): Tag;
begin
  for tag: Tag do
    if !table[tag].busy then
      return tag;
    end;
  end;
  error "no free tag";
end;

function CanIssue(length: BurstLength): boolean;
begin
  return !fabric_down & !drain
    & (exists tag: Tag do !table[tag].busy end)
    & used + length <= SLOT_COUNT
    & queue[LeastLoaded()].count < ID_DEPTH;
end;

procedure ClearSlot(index: Slot);
begin
  rob[index].state := slot_free;
  undefine rob[index].owner;
  undefine rob[index].last;
  undefine rob[index].beat;
  undefine rob[index].timed;
  undefine rob[index].age;
end;

procedure ClearData(var data: DataRegister);
begin
  undefine data;
  data.valid := false;
end;

procedure MarkStale(var beat: Beat);
begin
  beat.stale := true;
  undefine beat.burst;
  undefine beat.position;
  undefine beat.expect_last;
end;

procedure Renumber(var beat: Beat);
begin
  if !beat.stale then
    assert beat.burst > 0 "beat of a burst the fabric has completed";
    beat.burst := beat.burst - 1;
  end;
end;

-- Renumber every burst after the fabric completes the oldest one, so that burst 0 is always the oldest
procedure Retire();
begin
  live := live - 1;
  delivered := 0;
  for id: AxiId do
    for i: 0..ID_DEPTH-1 do
      if i < noc[id].count & !noc[id].entry[i].stale then
        assert noc[id].entry[i].burst > 0 "completed burst still on the NoC";
        noc[id].entry[i].burst := noc[id].entry[i].burst - 1;
      end;
    end;
  end;
  if port.valid then
    Renumber(port.beat);
  end;
  if computed.valid then
    Renumber(computed.beat);
  end;
  for index: Slot do
    if rob[index].state = slot_written then
      Renumber(rob[index].beat);
    end;
  end;
  if reading.valid then
    Renumber(reading.beat);
  end;
  if output.valid then
    Renumber(output.beat);
  end;
  for i: 0..DATA_DEPTH-1 do
    if i < fifo_count then
      Renumber(fifo[i].beat);
    end;
  end;
end;

-- Ghost view of a fabric reset: everything issued so far is stale
procedure ForgetAll();
begin
  live := 0;
  delivered := 0;
  for id: AxiId do
    for i: 0..ID_DEPTH-1 do
      if i < noc[id].count then
        noc[id].entry[i].stale := true;
        undefine noc[id].entry[i].burst;
        undefine noc[id].entry[i].request_last;
      end;
    end;
  end;
  if port.valid then
    MarkStale(port.beat);
  end;
  if computed.valid then
    MarkStale(computed.beat);
  end;
  for index: Slot do
    if rob[index].state = slot_written then
      MarkStale(rob[index].beat);
    end;
  end;
  if reading.valid then
    MarkStale(reading.beat);
  end;
  if output.valid then
    MarkStale(output.beat);
  end;
  for i: 0..DATA_DEPTH-1 do
    if i < fifo_count then
      MarkStale(fifo[i].beat);
    end;
  end;
end;

startstate
begin
  fabric_down := false;
  held := false;
  undefine fifo;
  fifo_count := 0;
  delivered := 0;
  live := 0;
  drain := false;
  for tag: Tag do
    table[tag].busy := false;
    undefine table[tag].request_last;
  end;
  for id: AxiId do
    queue[id].count := 0;
    undefine queue[id].entry;
    undefine queue[id].received;
    noc[id].count := 0;
    undefine noc[id].entry;
    undefine noc[id].sent;
  end;
  undefine port;
  port.valid := false;
  undefine computed;
  computed.valid := false;
  for index: Slot do
    ClearSlot(index);
  end;
  head := 0;
  tail := 0;
  used := 0;
  credits := DATA_DEPTH;
  ClearData(reading);
  ClearData(output);
end;

-- ONE BUS CYCLE
-- The rule computes the registers of the next cycle from those of this one. Steps that read a
-- register run before the steps that write it.

ruleset choice: NocChoice; offer: Offer do
  rule "bus cycle"
    (choice = ID_COUNT | noc[choice].count > 0)
    & (offer = 0 | CanIssue(offer))
  ==>
  var
    length: BurstLength;
    id: AxiId;
    tag: Tag;
    index: Slot;
    entry: QueueEntry;
    address: Address;
    last: boolean;
    issued: boolean;
    issue_tag: Tag;
    read_slot: boolean;
    read_index: Slot;
    down_now: boolean;
  begin
    down_now := fabric_down;

    -- CYCLE 6, WRITE POINTER PUBLISHED
    for i: 0..DATA_DEPTH-1 do
      if i < fifo_count then
        fifo[i].visible := true;
      end;
    end;

    -- CYCLE 5, FIFO WRITE
    if output.valid then
      assert fifo_count < DATA_DEPTH "read-data FIFO written while full";
      assert !output.timed | output.age <= BOUND "head beat later than the bound";
      fifo[fifo_count].visible := false;
      fifo[fifo_count].last := output.last;
      fifo[fifo_count].beat := output.beat;
      fifo_count := fifo_count + 1;
    end;

    -- CYCLE 4, OUTPUT REGISTER
    output := reading;
    if output.valid & output.timed then
      assert output.age < BOUND "head beat later than the bound";
      output.age := output.age + 1;
    end;

    -- ISSUE
    issued := offer > 0;
    undefine issue_tag;
    if issued then
      length := offer;
      id := LeastLoaded();
      tag := FreeTag();
      issue_tag := tag;

      -- DRAIN rule, checked against the NoC rather than the drain flag
      for other: AxiId do
        for i: 0..ID_DEPTH-1 do
          if i < noc[other].count then
            assert !noc[other].entry[i].stale "burst issued while one from before the reset is outstanding";
          end;
        end;
      end;

      for k: 0..BURST_MAX-1 do
        if k < length then
          index := (tail + k) % SLOT_COUNT;
          assert rob[index].state = slot_free "slot reserved twice";
          rob[index].state := slot_reserved;
          rob[index].owner := tag;
        end;
      end;
      tail := (tail + length) % SLOT_COUNT;
      used := used + length;

      table[tag].busy := true;
      -- The request-last flag is tied to the tag. A free choice here multiplies the states by 25,
      -- and the message model already covers it.
      table[tag].request_last := tag = 0;

      queue[id].entry[queue[id].count].tag := tag;
      queue[id].entry[queue[id].count].base := (tail + SLOT_COUNT - length) % SLOT_COUNT;
      queue[id].entry[queue[id].count].length := length;
      if queue[id].count = 0 then
        queue[id].received := 0;
      end;
      queue[id].count := queue[id].count + 1;

      -- AR handshake in the issue cycle. The NoC can answer from the next cycle on.
      assert live < BURST_LIVE_MAX "too many bursts for the model";
      address.tag := tag;
      address.stale := false;
      address.burst := live;
      address.length := length;
      address.request_last := tag = 0;
      live := live + 1;
      noc[id].entry[noc[id].count] := address;
      if noc[id].count = 0 then
        noc[id].sent := 0;
      end;
      noc[id].count := noc[id].count + 1;
    end;

    -- CYCLE 3, HEAD CHECK AND REORDER-BUFFER READ
    read_slot := rob[head].state = slot_written & credits > 0;
    undefine read_index;
    if read_slot then
      read_index := head;
      reading.valid := true;
      reading.last := rob[head].last;
      reading.beat := rob[head].beat;
      reading.timed := rob[head].timed;
      if rob[head].timed then
        assert rob[head].age < BOUND "head beat later than the bound";
        reading.age := rob[head].age + 1;
      else
        undefine reading.age;
      end;
      credits := credits - 1;
      ClearSlot(head);
      head := (head + 1) % SLOT_COUNT;
      used := used - 1;
    else
      ClearData(reading);
    end;
    for k: Slot do
      if rob[k].state = slot_written & rob[k].timed then
        assert rob[k].age < BOUND "head beat later than the bound";
        rob[k].age := rob[k].age + 1;
      end;
    end;

    -- CYCLE 2, REORDER-BUFFER WRITE
    if computed.valid then
      index := computed.slot;
      assert !(read_slot & read_index = index) "reorder buffer read and written at one slot";
      assert rob[index].state = slot_reserved "beat written to a slot that is not reserved";
      assert rob[index].owner = computed.tag "beat written to a slot of another burst";
      rob[index].state := slot_written;
      undefine rob[index].owner;
      rob[index].last := computed.rlast & computed.request_last;
      rob[index].beat := computed.beat;
      -- the beat is valid at the head in cycle 3 with a credit free
      rob[index].timed := index = head & credits > 0;
      if rob[index].timed then
        rob[index].age := 3;
      end;
    end;

    -- CYCLE 1, SLOT COMPUTATION
    if port.valid then
      id := port.id;
      assert queue[id].count > 0 "R beat on an ID with no burst outstanding";
      entry := queue[id].entry[0];
      assert entry.tag = port.tag "R beat out of AR order on its ID";
      assert table[entry.tag].busy "R beat for a free tag";
      assert port.rlast = (queue[id].received + 1 = entry.length) "RLAST where the queue does not expect it";

      if drain | down_now then
        undefine computed;
        computed.valid := false;
      else
        computed.valid := true;
        computed.slot := (entry.base + queue[id].received) % SLOT_COUNT;
        computed.tag := entry.tag;
        computed.rlast := port.rlast;
        computed.beat := port.beat;
        if port.rlast then
          assert !(issued & issue_tag = entry.tag) "request table read and written at one tag";
          computed.request_last := table[entry.tag].request_last;
        else
          computed.request_last := false;
        end;
      end;

      if port.rlast then
        table[entry.tag].busy := false;
        undefine table[entry.tag].request_last;
        for i: 0..ID_DEPTH-2 do
          queue[id].entry[i] := queue[id].entry[i + 1];
        end;
        queue[id].count := queue[id].count - 1;
        undefine queue[id].entry[queue[id].count];
        if queue[id].count = 0 then
          undefine queue[id].received;
        else
          queue[id].received := 0;
        end;
      else
        queue[id].received := queue[id].received + 1;
      end;
    else
      undefine computed;
      computed.valid := false;
    end;

    -- CYCLE 0, R PORT REGISTER
    if choice = ID_COUNT then
      undefine port;
      port.valid := false;
    else
      address := noc[choice].entry[0];
      last := noc[choice].sent + 1 = address.length;
      port.valid := true;
      port.id := choice;
      port.tag := address.tag;
      port.rlast := last;
      port.beat.stale := address.stale;
      port.beat.burst_end := last;
      if address.stale then
        undefine port.beat.burst;
        undefine port.beat.position;
        undefine port.beat.expect_last;
      else
        port.beat.burst := address.burst;
        port.beat.position := noc[choice].sent;
        port.beat.expect_last := last & address.request_last;
      end;
      if last then
        for i: 0..ID_DEPTH-2 do
          noc[choice].entry[i] := noc[choice].entry[i + 1];
        end;
        noc[choice].count := noc[choice].count - 1;
        undefine noc[choice].entry[noc[choice].count];
        if noc[choice].count = 0 then
          undefine noc[choice].sent;
        else
          noc[choice].sent := 0;
        end;
      else
        noc[choice].sent := noc[choice].sent + 1;
      end;
    end;

    -- DRAIN
    drain := (drain | down_now) & Outstanding();

    -- FABRIC SIDE IN RESET
    -- While fabric_down is high the FIFO is held empty, the reorder-buffer clear overrides the
    -- cycle 2 write, and the beats in cycles 3 to 5 are dropped. No beat taken before the reset
    -- can then reach the FIFO after it. Credits return to the FIFO depth.
    if down_now then
      undefine fifo;
      fifo_count := 0;
      credits := DATA_DEPTH;
      for k: Slot do
        ClearSlot(k);
      end;
      head := 0;
      tail := 0;
      used := 0;
      ClearData(reading);
      ClearData(output);
    end;
    held := down_now;
  end;
end;

-- FABRIC SIDE
-- The fabric runs on its own clock, so its steps fall between bus cycles. A read pointer update
-- returns its credit at once, which allows more behaviors than the synchronizer delay does.

rule "fabric takes a beat"
  !fabric_down & fifo_count > 0 & fifo[0].visible
==>
var
  beat: Beat;
  last: boolean;
begin
  beat := fifo[0].beat;
  last := fifo[0].last;
  for i: 0..DATA_DEPTH-2 do
    fifo[i] := fifo[i + 1];
  end;
  fifo_count := fifo_count - 1;
  undefine fifo[fifo_count];

  assert !beat.stale "fabric got a beat of a burst issued before the reset";
  assert live > 0 "fabric got a beat with no burst open";
  assert beat.burst = 0 "beat of a later burst delivered first";
  assert beat.position = delivered "beat delivered out of address order";
  assert last = beat.expect_last "RD_LAST wrong";
  credits := credits + 1;
  if beat.burst_end then
    Retire();
  else
    delivered := delivered + 1;
  end;
end;

-- fabric_down as the bus side sees it, after its synchronizer
rule "fabric reset"
  !fabric_down
==>
begin
  fabric_down := true;
  ForgetAll();
end;

rule "fabric reset ends"
  fabric_down & held
==>
begin
  fabric_down := false;
  held := false;
end;

-- PROPERTIES

invariant "credits cover the beats behind the head read"
  fabric_down
  | credits + (reading.valid ? 1 : 0) + (output.valid ? 1 : 0) + fifo_count = DATA_DEPTH;

invariant "slots in use form one run from the head"
  forall k: Slot do
    (k < used) = (rob[(head + k) % SLOT_COUNT].state != slot_free)
  end;

invariant "every busy tag is in exactly one queue entry"
  forall tag: Tag do
    table[tag].busy =
      (exists id: AxiId do exists i: 0..ID_DEPTH-1 do
        i < queue[id].count & queue[id].entry[i].tag = tag end end)
  end;

invariant "reserved slots belong to their burst"
  forall id: AxiId do forall i: 0..ID_DEPTH-1 do forall k: 0..BURST_MAX-1 do
    (i < queue[id].count & k < queue[id].entry[i].length & (i > 0 | k >= queue[id].received)
     & !drain & !fabric_down)
    ->
    (rob[(queue[id].entry[i].base + k) % SLOT_COUNT].state = slot_reserved
     & rob[(queue[id].entry[i].base + k) % SLOT_COUNT].owner = queue[id].entry[i].tag)
  end end end;

-- The reset rule is always enabled, so a deadlock is a state in which no other step can move
invariant "every state is idle or can make progress"
  (!Outstanding() & used = 0 & fifo_count = 0 & !drain & !fabric_down
   & !port.valid & !computed.valid & !reading.valid & !output.valid)
  | port.valid | computed.valid | reading.valid | output.valid
  | (!fabric_down & fifo_count > 0)
  | (rob[head].state = slot_written & credits > 0)
  | (exists id: AxiId do noc[id].count > 0 end)
  | CanIssue(1)
  | fabric_down;
