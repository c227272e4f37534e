const
  ID_COUNT: 2;
  TAG_COUNT: 3;
  SLOT_COUNT: 4;
  ID_DEPTH: 2;              -- bursts outstanding per ID
  BURST_MAX: 2;             -- beats in a burst
  REQUEST_MAX: 3;           -- beats in a fabric request
  OPEN_MAX: 3;              -- fabric requests open at once
  REQUEST_DEPTH: 2;         -- read-request FIFO
  DATA_DEPTH: 2;            -- read-data FIFO
  RESET_MAX: 2;

type
  AxiId: 0..ID_COUNT-1;
  Tag: 0..TAG_COUNT-1;
  Slot: 0..SLOT_COUNT-1;
  SlotCount: 0..SLOT_COUNT;
  Request: 0..OPEN_MAX-1;   -- counted from the oldest open request
  Position: 0..REQUEST_MAX-1;
  BurstLength: 1..BURST_MAX;
  RequestLength: 1..REQUEST_MAX;

  Shape: record
    length: RequestLength;
    cross: boolean;         -- a 4 KB boundary follows the first beat
  end;

  Beat: record
    stale: boolean;         -- of a burst issued before a reset
    request: Request;
    position: Position;
    last: boolean;          -- RD_LAST
  end;

  SlotState: enum { slot_free, slot_reserved, slot_written };

  ReorderSlot: record
    state: SlotState;
    owner: Tag;
    beat: Beat;
  end;

  QueueEntry: record
    tag: Tag;
    base: Slot;
    length: BurstLength;
  end;

  IdQueue: record
    count: 0..ID_DEPTH;
    entry: array[0..ID_DEPTH-1] of QueueEntry;
    received: 0..BURST_MAX-1;   -- beats of the head entry
  end;

  TableEntry: record
    busy: boolean;
    request_last: boolean;
  end;

  -- NoC side of a burst, with the tag for the order check only
  Address: record
    tag: Tag;
    stale: boolean;
    request: Request;
    first: Position;
    length: BurstLength;
  end;

  NocQueue: record
    count: 0..ID_DEPTH;
    entry: array[0..ID_DEPTH-1] of Address;
    sent: 0..BURST_MAX-1;
  end;

  Pending: record
    request: Request;
    shape: Shape;
  end;

var
  -- FABRIC
  fabric_reset: boolean;
  resets_left: 0..RESET_MAX;
  open_count: 0..OPEN_MAX;
  open_shape: array[Request] of Shape;
  delivered: Position;

  -- FIFOS
  request_fifo: array[0..REQUEST_DEPTH-1] of Pending;
  request_count: 0..REQUEST_DEPTH;
  data_fifo: array[0..DATA_DEPTH-1] of Beat;
  data_count: 0..DATA_DEPTH;

  -- SPLITTER
  split_busy: boolean;
  split: Pending;
  split_next: Position;

  -- ISSUE AND RESPONSE TABLES
  drain: boolean;
  table: array[Tag] of TableEntry;
  queue: array[AxiId] of IdQueue;
  rob: array[Slot] of ReorderSlot;
  head: Slot;
  tail: Slot;
  used: SlotCount;

  -- NOC
  noc: array[AxiId] of NocQueue;

function Outstanding(): boolean;
begin
  return exists id: AxiId do queue[id].count > 0 end;
end;

function SplitLength(): BurstLength;
var
  left: RequestLength;
begin
  left := split.shape.length - split_next;
  if split.shape.cross & split_next = 0 then
    return 1;
  elsif left > BURST_MAX then
    return BURST_MAX;
  else
    return left;
  end;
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

procedure ClearSlot(index: Slot);
begin
  rob[index].state := slot_free;
  undefine rob[index].owner;
  undefine rob[index].beat;
end;

-- Renumber every request after the oldest one completes, so that request 0 is always the oldest
procedure Retire();
begin
  for r: Request do
    if r + 1 < open_count then
      open_shape[r] := open_shape[r + 1];
    end;
  end;
  open_count := open_count - 1;
  undefine open_shape[open_count];
  delivered := 0;

  for i: 0..REQUEST_DEPTH-1 do
    if i < request_count then
      assert request_fifo[i].request > 0 "completed request still in the request FIFO";
      request_fifo[i].request := request_fifo[i].request - 1;
    end;
  end;

  if split_busy then
    assert split.request > 0 "completed request still in the splitter";
    split.request := split.request - 1;
  end;

  for id: AxiId do
    for i: 0..ID_DEPTH-1 do
      if i < noc[id].count & !noc[id].entry[i].stale then
        assert noc[id].entry[i].request > 0 "completed request still on the NoC";
        noc[id].entry[i].request := noc[id].entry[i].request - 1;
      end;
    end;
  end;

  for index: Slot do
    if rob[index].state = slot_written & !rob[index].beat.stale then
      assert rob[index].beat.request > 0 "completed request still in the reorder buffer";
      rob[index].beat.request := rob[index].beat.request - 1;
    end;
  end;

  for i: 0..DATA_DEPTH-1 do
    if i < data_count & !data_fifo[i].stale then
      assert data_fifo[i].request > 0 "completed request still in the read-data FIFO";
      data_fifo[i].request := data_fifo[i].request - 1;
    end;
  end;
end;

startstate
begin
  fabric_reset := false;
  resets_left := RESET_MAX;
  open_count := 0;
  undefine open_shape;
  delivered := 0;
  undefine request_fifo;
  request_count := 0;
  undefine data_fifo;
  data_count := 0;
  split_busy := false;
  undefine split;
  undefine split_next;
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
  for index: Slot do
    ClearSlot(index);
  end;
  head := 0;
  tail := 0;
  used := 0;
end;

-- FABRIC REQUESTS

ruleset length: RequestLength; cross: boolean do
  rule "fabric sends a read request"
    !fabric_reset & open_count < OPEN_MAX & request_count < REQUEST_DEPTH & (length > 1 | !cross)
  ==>
  begin
    open_shape[open_count].length := length;
    open_shape[open_count].cross := cross;
    request_fifo[request_count].request := open_count;
    request_fifo[request_count].shape := open_shape[open_count];
    request_count := request_count + 1;
    open_count := open_count + 1;
  end;
end;

rule "splitter takes a request"
  !fabric_reset & !split_busy & request_count > 0
==>
begin
  split := request_fifo[0];
  split_next := 0;
  split_busy := true;
  for i: 0..REQUEST_DEPTH-2 do
    request_fifo[i] := request_fifo[i + 1];
  end;
  request_count := request_count - 1;
  undefine request_fifo[request_count];
end;

-- ISSUE

rule "issue a burst"
  split_busy & !drain & exists tag: Tag do !table[tag].busy end
  & used + SplitLength() <= SLOT_COUNT & queue[LeastLoaded()].count < ID_DEPTH
==>
var
  length: BurstLength;
  id: AxiId;
  tag: Tag;
  index: Slot;
begin
  length := SplitLength();
  id := LeastLoaded();
  tag := FreeTag();

  -- The DRAIN rule, checked on the NoC side rather than on the drain flag
  for other: AxiId do
    for i: 0..ID_DEPTH-1 do
      if i < noc[other].count then
        assert !noc[other].entry[i].stale "burst issued while one from before a reset is outstanding";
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

  table[tag].busy := true;
  table[tag].request_last := split_next + length = split.shape.length;

  queue[id].entry[queue[id].count].tag := tag;
  queue[id].entry[queue[id].count].base := tail;
  queue[id].entry[queue[id].count].length := length;
  if queue[id].count = 0 then
    queue[id].received := 0;
  end;
  queue[id].count := queue[id].count + 1;

  noc[id].entry[noc[id].count].tag := tag;
  noc[id].entry[noc[id].count].stale := false;
  noc[id].entry[noc[id].count].request := split.request;
  noc[id].entry[noc[id].count].first := split_next;
  noc[id].entry[noc[id].count].length := length;
  if noc[id].count = 0 then
    noc[id].sent := 0;
  end;
  noc[id].count := noc[id].count + 1;

  tail := (tail + length) % SLOT_COUNT;
  used := used + length;

  if split_next + length = split.shape.length then
    split_busy := false;
    undefine split;
    undefine split_next;
  else
    split_next := split_next + length;
  end;
end;

-- RESPONSES

ruleset id: AxiId do
  rule "NoC returns a beat"
    noc[id].count > 0
  ==>
  var
    address: Address;
    last: boolean;
    entry: QueueEntry;
    index: Slot;
  begin
    address := noc[id].entry[0];
    last := noc[id].sent + 1 = address.length;

    assert queue[id].count > 0 "R beat on an ID with no burst outstanding";
    entry := queue[id].entry[0];
    assert entry.tag = address.tag "R beat out of AR order on its ID";
    assert table[entry.tag].busy "R beat for a free tag";
    assert last = (queue[id].received + 1 = entry.length) "RLAST where the queue does not expect it";

    if !drain then
      index := (entry.base + queue[id].received) % SLOT_COUNT;
      assert rob[index].state = slot_reserved "beat for a slot that is not reserved";
      assert rob[index].owner = entry.tag "beat for a slot of another burst";
      rob[index].state := slot_written;
      undefine rob[index].owner;
      rob[index].beat.stale := address.stale;
      if address.stale then
        undefine rob[index].beat.request;
        undefine rob[index].beat.position;
      else
        rob[index].beat.request := address.request;
        rob[index].beat.position := address.first + noc[id].sent;
      end;
      rob[index].beat.last := last & table[entry.tag].request_last;
    end;

    if last then
      table[entry.tag].busy := false;
      undefine table[entry.tag].request_last;
      for i: 0..ID_DEPTH-2 do
        queue[id].entry[i] := queue[id].entry[i + 1];
        noc[id].entry[i] := noc[id].entry[i + 1];
      end;
      queue[id].count := queue[id].count - 1;
      undefine queue[id].entry[queue[id].count];
      noc[id].count := noc[id].count - 1;
      undefine noc[id].entry[noc[id].count];
      if queue[id].count = 0 then
        undefine queue[id].received;
        undefine noc[id].sent;
      else
        queue[id].received := 0;
        noc[id].sent := 0;
      end;
    else
      queue[id].received := queue[id].received + 1;
      noc[id].sent := noc[id].sent + 1;
    end;

    if drain & !Outstanding() then
      drain := false;
    end;
  end;
end;

-- IN-ORDER DRAIN

rule "head beat to the read-data FIFO"
  !fabric_reset & rob[head].state = slot_written & data_count < DATA_DEPTH
==>
begin
  data_fifo[data_count] := rob[head].beat;
  data_count := data_count + 1;
  ClearSlot(head);
  head := (head + 1) % SLOT_COUNT;
  used := used - 1;
end;

rule "fabric takes a beat"
  !fabric_reset & data_count > 0
==>
var
  beat: Beat;
begin
  beat := data_fifo[0];
  for i: 0..DATA_DEPTH-2 do
    data_fifo[i] := data_fifo[i + 1];
  end;
  data_count := data_count - 1;
  undefine data_fifo[data_count];

  assert !beat.stale "fabric got a beat of a request from before the reset";
  assert open_count > 0 "fabric got a beat with no request open";
  assert beat.request = 0 "beat of a later request delivered first";
  assert beat.position = delivered "beat delivered out of address order";
  assert beat.last = (delivered + 1 = open_shape[0].length) "RD_LAST wrong";

  if delivered + 1 = open_shape[0].length then
    Retire();
  else
    delivered := delivered + 1;
  end;
end;

-- FABRIC RESET

rule "fabric reset"
  !fabric_reset & resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  fabric_reset := true;
  open_count := 0;
  undefine open_shape;
  delivered := 0;

  undefine request_fifo;
  request_count := 0;
  undefine data_fifo;
  data_count := 0;
  split_busy := false;
  undefine split;
  undefine split_next;

  drain := Outstanding();

  for id: AxiId do
    for i: 0..ID_DEPTH-1 do
      if i < noc[id].count then
        noc[id].entry[i].stale := true;
        undefine noc[id].entry[i].request;
        undefine noc[id].entry[i].first;
      end;
    end;
  end;

  -- Free every slot. Beats already written would reach the fabric after it returns, and
  -- slots left reserved would never be written, because their beats are dropped.
  for index: Slot do
    ClearSlot(index);
  end;
  head := 0;
  tail := 0;
  used := 0;
end;

rule "fabric reset ends"
  fabric_reset
==>
begin
  fabric_reset := false;
end;

-- PROPERTIES

invariant "slot count"
  used = (SLOT_COUNT - head + tail) % SLOT_COUNT
  | (head = tail & (used = 0 | used = SLOT_COUNT));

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
    (i < queue[id].count & k < queue[id].entry[i].length & (i > 0 | k >= queue[id].received) & !drain)
    ->
    (rob[(queue[id].entry[i].base + k) % SLOT_COUNT].state = slot_reserved
     & rob[(queue[id].entry[i].base + k) % SLOT_COUNT].owner = queue[id].entry[i].tag)
  end end end;

liveness "every read completes"
  open_count = 0 & !split_busy & request_count = 0 & !Outstanding() & used = 0 & data_count = 0 & !drain;
