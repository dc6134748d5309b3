const
  -- size
  PAGES: 2;
  LINES: 2;
  CHUNKS: 2;
  HOST_SLOTS: 2;
  MEDIA_SLOTS: 6;
  ALLOCATOR_SLOTS: 2;

  -- run settings
  FLUSH: false;
  PROGRESS: true;
  CHANNEL_CHECKS: true;

  -- ordering rules, each cleared once by a counterexample run
  WRITEBACK_HOLD: true;
  WRITEBACK_SERIAL: true;
  OVERWRITE_ENTRY: true;
  CHUNK_REQUESTED: true;
  PIN_LIVE_VECTOR: true;
  PATTERN_ONE_INDEX: true;

type
  page_t: 0..PAGES-1;
  line_t: 0..LINES-1;
  chunk_t: scalarset(CHUNKS);
  slot_t: scalarset(HOST_SLOTS);
  media_slot_t: 0..MEDIA_SLOTS-1;
  allocator_slot_t: scalarset(ALLOCATOR_SLOTS);
  dict_index_t: 1..2;
  count_t: 0..MEDIA_SLOTS;

  -- class of a written line: zero, eight equal words, or anything else
  data_t: enum { Zero, Repeat1, Repeat2, Mixed };

  vector_t: record
    zero: array [line_t] of boolean;
    pattern: array [line_t] of boolean;
    chunk_valid: boolean;
    chunk: chunk_t;
    dict_valid: boolean;
    dict: dict_index_t;
  end;

  table_line_t: record
    nonzero: array [line_t] of boolean;
    pattern: array [line_t] of boolean;
    chunk_valid: boolean;
    chunk: chunk_t;
    dict_valid: boolean;
    dict: dict_index_t;
  end;

  way_t: record
    valid: boolean;
    page: page_t;
    fill_pending: boolean;
    dirty: boolean;
    chunk_requested: boolean;
    vector: vector_t;
  end;

  request_state_t: enum { Free, Queued, MediaRead };

  request_t: record
    state: request_state_t;
    write: boolean;
    page: page_t;
    line: line_t;
    data: data_t;
  end;

  entry_state_t: enum { Idle, ChunkWait, Writing, Reading };

  entry_t: record
    state: entry_state_t;
    slot: slot_t;
  end;

  media_kind_t: enum { LineRead, LineWrite, VectorRead, VectorWrite };

  media_message_t: record
    valid: boolean;
    kind: media_kind_t;
    page: page_t;
    line: line_t;
    chunk: chunk_t;
    fresh: boolean;
    tracked: boolean;
    table: table_line_t;
  end;

  allocator_message_t: record
    valid: boolean;
    page: page_t;
  end;

var
  -- host and request queue
  requests: array [slot_t] of request_t;

  -- slice: one set of one way, and the pending-update table by line
  way: way_t;
  entries: array [page_t] of array [line_t] of entry_t;
  writebacks: array [page_t] of count_t;

  -- media: both ports as one channel, packed and sorted so that one set of messages is one state
  media_net: array [media_slot_t] of media_message_t;

  -- a table line or writeback older than the cached vector is dead, so its contents are dropped
  vector_table: array [page_t] of table_line_t;
  table_current: array [page_t] of boolean;

  -- real data is never inspected by the unit, so a chunk line records only
  -- whether it holds the last write ordered to its line (undefined: no live data)
  line_store: array [chunk_t] of array [line_t] of boolean;

  -- allocator
  allocator_net: array [allocator_slot_t] of allocator_message_t;
  free_pool: array [chunk_t] of boolean;

  -- class of the last write ordered to each line
  reference: array [page_t] of array [line_t] of data_t;

-- host lines 0 and 1 of page 0 and line 0 of page 1, all in one cache set

function Addressable(page: page_t; line: line_t): boolean;
begin
  return page = 0 | line = 0;
end;

-- the dictionary holds both repeat values, each at its own hash

function IsRepeat(data: data_t): boolean;
begin
  return data = Repeat1 | data = Repeat2;
end;

function DictionaryIndex(data: data_t): dict_index_t;
begin
  if data = Repeat1 then
    return 1;
  else
    return 2;
  endif;
end;

function DictionaryValue(index: dict_index_t): data_t;
begin
  if index = 1 then
    return Repeat1;
  else
    return Repeat2;
  endif;
end;

-- vector in media form

function ToTable(vector: vector_t): table_line_t;
var table: table_line_t;
begin
  undefine table;
  for l: line_t do
    table.nonzero[l] := !vector.zero[l];
    table.pattern[l] := vector.pattern[l];
  endfor;
  table.chunk_valid := vector.chunk_valid;
  if vector.chunk_valid then
    table.chunk := vector.chunk;
  endif;
  table.dict_valid := vector.dict_valid;
  if vector.dict_valid then
    table.dict := vector.dict;
  endif;
  return table;
end;

function FromTable(table: table_line_t): vector_t;
var vector: vector_t;
begin
  undefine vector;
  for l: line_t do
    vector.zero[l] := !table.nonzero[l];
    vector.pattern[l] := table.pattern[l];
  endfor;
  vector.chunk_valid := table.chunk_valid;
  if table.chunk_valid then
    vector.chunk := table.chunk;
  endif;
  vector.dict_valid := table.dict_valid;
  if table.dict_valid then
    vector.dict := table.dict;
  endif;
  return vector;
end;

-- slice state

function Cached(page: page_t): boolean;
begin
  return way.valid & way.page = page & !way.fill_pending;
end;

function IsReal(vector: vector_t; line: line_t): boolean;
begin
  return !vector.zero[line] & !vector.pattern[line];
end;

function PageBusy(page: page_t): boolean;
begin
  return exists l: line_t do entries[page][l].state != Idle endexists;
end;

function WritebackInFlight(page: page_t): boolean;
begin
  return writebacks[page] > 0;
end;

function Evictable(): boolean;
begin
  if !way.valid then
    return true;
  endif;
  if way.fill_pending then
    return false;
  endif;
  if PIN_LIVE_VECTOR & PageBusy(way.page) then
    return false;
  endif;
  if WRITEBACK_SERIAL & way.dirty & WritebackInFlight(way.page) then
    return false;
  endif;
  return true;
end;

function PatternAllowed(data: data_t): boolean;
begin
  return !(PATTERN_ONE_INDEX
           & way.vector.dict_valid
           & way.vector.dict != DictionaryIndex(data)
           & exists l: line_t do way.vector.pattern[l] endexists);
end;

-- media channel

function MediaRoom(): count_t;
begin
  for m: media_slot_t do
    if !media_net[m].valid then
      return MEDIA_SLOTS - m;
    endif;
  endfor;
  return 0;
end;

function KindOrder(kind: media_kind_t): 0..3;
begin
  switch kind
  case LineRead: return 0;
  case LineWrite: return 1;
  case VectorRead: return 2;
  else return 3;
  endswitch;
end;

function Before(first: media_message_t; second: media_message_t): boolean;
begin
  if KindOrder(first.kind) != KindOrder(second.kind) then
    return KindOrder(first.kind) < KindOrder(second.kind);
  endif;
  if first.page != second.page then
    return first.page < second.page;
  endif;
  if first.kind = LineRead | first.kind = LineWrite then
    if first.line != second.line then
      return first.line < second.line;
    endif;
  endif;
  if first.kind = LineWrite | first.kind = VectorWrite then
    return !first.fresh & second.fresh;
  endif;
  return false;
end;

procedure SendMedia(message: media_message_t);
var position: count_t;
begin
  assert !media_net[MEDIA_SLOTS-1].valid "media channel overflow";
  position := 0;
  while media_net[position].valid & !Before(message, media_net[position]) do
    position := position + 1;
  endwhile;
  for m := MEDIA_SLOTS-1 to 1 by -1 do
    if m > position then
      media_net[m] := media_net[m-1];
    endif;
  endfor;
  media_net[position] := message;
  media_net[position].valid := true;
end;

procedure RemoveMedia(slot: media_slot_t);
begin
  for m: media_slot_t do
    if m >= slot & m < MEDIA_SLOTS-1 then
      media_net[m] := media_net[m+1];
    endif;
  endfor;
  undefine media_net[MEDIA_SLOTS-1];
  media_net[MEDIA_SLOTS-1].valid := false;
end;

procedure SendLineRead(page: page_t; line: line_t; chunk: chunk_t);
var message: media_message_t;
begin
  undefine message;
  message.kind := LineRead;
  message.page := page;
  message.line := line;
  message.chunk := chunk;
  SendMedia(message);
end;

procedure SendLineWrite(page: page_t; line: line_t; chunk: chunk_t; tracked: boolean);
var message: media_message_t;
begin
  undefine message;
  message.kind := LineWrite;
  message.page := page;
  message.line := line;
  message.chunk := chunk;
  message.fresh := true;
  message.tracked := tracked;
  SendMedia(message);
end;

procedure SendVector(kind: media_kind_t; page: page_t);
var message: media_message_t;
begin
  undefine message;
  message.kind := kind;
  message.page := page;
  if kind = VectorWrite then
    message.table := ToTable(way.vector);
    message.fresh := true;
  endif;
  SendMedia(message);
end;

-- allocator channel

function AllocatorRoom(): 0..ALLOCATOR_SLOTS;
var room: 0..ALLOCATOR_SLOTS;
begin
  room := 0;
  for a: allocator_slot_t do
    if !allocator_net[a].valid then
      room := room + 1;
    endif;
  endfor;
  return room;
end;

procedure SendChunkRequest(page: page_t);
var sent: boolean;
begin
  sent := false;
  for a: allocator_slot_t do
    if !sent & !allocator_net[a].valid then
      allocator_net[a].valid := true;
      allocator_net[a].page := page;
      sent := true;
    endif;
  endfor;
  assert sent "allocator channel overflow";
end;

-- host receive

procedure FreeSlot(slot: slot_t);
begin
  undefine requests[slot];
  requests[slot].state := Free;
end;

procedure HostReadValue(slot: slot_t; data: data_t);
begin
  if requests[slot].state != Queued | requests[slot].write then
    error "read response for a slot with no read queued";
  endif;
  assert data = reference[requests[slot].page][requests[slot].line]
    "read returns the last write ordered before it";
  FreeSlot(slot);
end;

procedure HostReadMedia(slot: slot_t; fresh: boolean);
begin
  if requests[slot].state != MediaRead then
    error "media read data for a slot with no media read";
  endif;
  assert fresh "read returns the last write ordered before it";
  FreeSlot(slot);
end;

procedure HostWriteDone(slot: slot_t);
begin
  if requests[slot].state != Queued | !requests[slot].write then
    error "write completion for a slot with no write queued";
  endif;
  FreeSlot(slot);
end;

-- slice actions

procedure Writeback();
begin
  SendVector(VectorWrite, way.page);
  writebacks[way.page] := writebacks[way.page] + 1;
  way.dirty := false;
end;

procedure Miss(page: page_t);
begin
  if way.valid & way.dirty then
    Writeback();
  endif;
  undefine way;
  way.valid := true;
  way.page := page;
  way.fill_pending := true;
  way.dirty := false;
  way.chunk_requested := false;
  SendVector(VectorRead, page);
end;

-- every older copy of the vector in media becomes dead
procedure VectorChanged();
begin
  way.dirty := true;
  if table_current[way.page] then
    table_current[way.page] := false;
    undefine vector_table[way.page];
  endif;
  for m: media_slot_t do
    if media_net[m].valid & media_net[m].kind = VectorWrite & media_net[m].page = way.page then
      media_net[m].fresh := false;
      undefine media_net[m].table;
    endif;
  endfor;
end;

-- a newer write makes every older copy of the line's data stale
procedure Supersede(page: page_t; line: line_t);
begin
  if way.vector.chunk_valid then
    if !isundefined(line_store[way.vector.chunk][line]) then
      line_store[way.vector.chunk][line] := false;
    endif;
  endif;
  for m: media_slot_t do
    if media_net[m].valid & media_net[m].kind = LineWrite
       & media_net[m].page = page & media_net[m].line = line then
      media_net[m].fresh := false;
    endif;
  endfor;
end;

procedure RealWrite(page: page_t; line: line_t);
begin
  if !OVERWRITE_ENTRY & IsReal(way.vector, line) then
    SendLineWrite(page, line, way.vector.chunk, false);
  elsif way.vector.chunk_valid then
    entries[page][line].state := Writing;
    SendLineWrite(page, line, way.vector.chunk, true);
  else
    entries[page][line].state := ChunkWait;
    if !way.chunk_requested then
      if CHUNK_REQUESTED then
        way.chunk_requested := true;
      endif;
      SendChunkRequest(page);
    endif;
  endif;
end;

procedure Serve(slot: slot_t);
var page: page_t;
    line: line_t;
    data: data_t;
begin
  page := requests[slot].page;
  line := requests[slot].line;

  -- read
  if !requests[slot].write then
    if way.vector.zero[line] then
      HostReadValue(slot, Zero);
    elsif way.vector.pattern[line] then
      HostReadValue(slot, DictionaryValue(way.vector.dict));
    else
      entries[page][line].state := Reading;
      entries[page][line].slot := slot;
      requests[slot].state := MediaRead;
      SendLineRead(page, line, way.vector.chunk);
    endif;
    return;
  endif;

  -- write, where an update that leaves the vector as it was does not dirty it
  data := requests[slot].data;
  reference[page][line] := data;
  Supersede(page, line);
  if data = Zero then
    if IsReal(way.vector, line) then
      undefine line_store[way.vector.chunk][line];
    endif;
    if !way.vector.zero[line] then
      way.vector.zero[line] := true;
      way.vector.pattern[line] := false;
      VectorChanged();
    endif;
  elsif IsRepeat(data) & PatternAllowed(data) then
    if IsReal(way.vector, line) then
      undefine line_store[way.vector.chunk][line];
    endif;
    if !(way.vector.pattern[line] & way.vector.dict = DictionaryIndex(data)) then
      way.vector.zero[line] := false;
      way.vector.pattern[line] := true;
      way.vector.dict_valid := true;
      way.vector.dict := DictionaryIndex(data);
      VectorChanged();
    endif;
  else
    RealWrite(page, line);
  endif;
  HostWriteDone(slot);
end;

-- slice receive

procedure ReceiveLineData(page: page_t; line: line_t; fresh: boolean);
var slot: slot_t;
begin
  if entries[page][line].state != Reading then
    error "line data for a line with no read entry";
  endif;
  slot := entries[page][line].slot;
  undefine entries[page][line];
  entries[page][line].state := Idle;
  HostReadMedia(slot, fresh);
end;

procedure ReceiveLineAck(page: page_t; line: line_t; tracked: boolean);
begin
  -- overwrite sent without an entry
  if !tracked then
    return;
  endif;
  if entries[page][line].state != Writing then
    error "write acknowledge for a line with no write entry";
  endif;
  if !Cached(page) then
    error "write acknowledge for a vector that is not cached";
  endif;
  if !IsReal(way.vector, line) then
    way.vector.zero[line] := false;
    way.vector.pattern[line] := false;
    VectorChanged();
  endif;
  entries[page][line].state := Idle;
end;

procedure ReceiveVectorData(page: page_t; table: table_line_t);
begin
  if !(way.valid & way.page = page & way.fill_pending) then
    error "vector fill for a way that is not waiting for it";
  endif;
  way.vector := FromTable(table);
  way.fill_pending := false;
  way.dirty := false;
end;

procedure ReceiveVectorAck(page: page_t);
begin
  if writebacks[page] = 0 then
    error "writeback acknowledge for a page with no writeback";
  endif;
  writebacks[page] := writebacks[page] - 1;
end;

procedure ReceiveChunkGrant(page: page_t; chunk: chunk_t);
begin
  if !Cached(page) then
    error "chunk grant for a vector that is not cached";
  endif;
  if CHUNK_REQUESTED & (way.vector.chunk_valid | !way.chunk_requested) then
    error "chunk grant for a page that did not request one";
  endif;
  way.vector.chunk_valid := true;
  way.vector.chunk := chunk;
  way.chunk_requested := false;
  VectorChanged();
end;

-- property helpers

function FreshWriteback(page: page_t): 0..MEDIA_SLOTS;
begin
  for m: media_slot_t do
    if media_net[m].valid & media_net[m].kind = VectorWrite & media_net[m].page = page & media_net[m].fresh then
      return m;
    endif;
  endfor;
  return MEDIA_SLOTS;
end;

-- the newest copy of a vector is cached, else in media, else on its way there
function NewestKept(page: page_t): boolean;
begin
  return Cached(page) | table_current[page] | FreshWriteback(page) < MEDIA_SLOTS;
end;

function SingleAccess(): boolean;
var line_seen: array [page_t] of array [line_t] of boolean;
    vector_seen: array [page_t] of boolean;
    page: page_t;
    line: line_t;
begin
  for p: page_t do
    vector_seen[p] := false;
    for l: line_t do
      line_seen[p][l] := false;
    endfor;
  endfor;
  for m: media_slot_t do
    if media_net[m].valid then
      page := media_net[m].page;
      if media_net[m].kind = VectorRead | media_net[m].kind = VectorWrite then
        if vector_seen[page] then
          return false;
        endif;
        vector_seen[page] := true;
      else
        line := media_net[m].line;
        if line_seen[page][line] then
          return false;
        endif;
        line_seen[page][line] := true;
      endif;
    endif;
  endfor;
  return true;
end;

function LineWriteInFlight(page: page_t; line: line_t): boolean;
begin
  if entries[page][line].state = ChunkWait | entries[page][line].state = Writing then
    return true;
  endif;
  if OVERWRITE_ENTRY then
    return false;
  endif;
  return exists m: media_slot_t do
    media_net[m].valid & media_net[m].kind = LineWrite
    & media_net[m].page = page & media_net[m].line = line
  endexists;
end;

function RealLineHolds(page: page_t; line: line_t; chunk: chunk_t): boolean;
begin
  return reference[page][line] != Zero
       & !isundefined(line_store[chunk][line])
       & line_store[chunk][line];
end;

-- the cached form and the media form are read in place, which keeps the checks fast
function VectorSound(var vector: vector_t; page: page_t): boolean;
begin
  for l: line_t do
    if vector.pattern[l] & !vector.dict_valid then
      return false;
    endif;
    if IsReal(vector, l) & !vector.chunk_valid then
      return false;
    endif;
    if Addressable(page, l) & !LineWriteInFlight(page, l) then
      if vector.zero[l] then
        if reference[page][l] != Zero then
          return false;
        endif;
      elsif vector.pattern[l] then
        if DictionaryValue(vector.dict) != reference[page][l] then
          return false;
        endif;
      elsif !RealLineHolds(page, l, vector.chunk) then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

function TableSound(var table: table_line_t; page: page_t): boolean;
begin
  for l: line_t do
    if table.pattern[l] & !table.dict_valid then
      return false;
    endif;
    if table.nonzero[l] & !table.pattern[l] & !table.chunk_valid then
      return false;
    endif;
    if Addressable(page, l) & !LineWriteInFlight(page, l) then
      if !table.nonzero[l] then
        if reference[page][l] != Zero then
          return false;
        endif;
      elsif table.pattern[l] then
        if DictionaryValue(table.dict) != reference[page][l] then
          return false;
        endif;
      elsif !RealLineHolds(page, l, table.chunk) then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

function PageSound(page: page_t): boolean;
var m: 0..MEDIA_SLOTS;
begin
  if Cached(page) then
    return VectorSound(way.vector, page);
  elsif table_current[page] then
    return TableSound(vector_table[page], page);
  endif;
  m := FreshWriteback(page);
  if m < MEDIA_SLOTS then
    return TableSound(media_net[m].table, page);
  endif;
  return true;
end;

function ChunksOwnedOnce(): boolean;
var owners: array [chunk_t] of 0..PAGES+1;
    m: 0..MEDIA_SLOTS;
begin
  for c: chunk_t do
    if free_pool[c] then
      owners[c] := 1;
    else
      owners[c] := 0;
    endif;
  endfor;
  for p: page_t do
    if Cached(p) then
      if way.vector.chunk_valid then
        owners[way.vector.chunk] := owners[way.vector.chunk] + 1;
      endif;
    elsif table_current[p] then
      if vector_table[p].chunk_valid then
        owners[vector_table[p].chunk] := owners[vector_table[p].chunk] + 1;
      endif;
    else
      m := FreshWriteback(p);
      if m = MEDIA_SLOTS then
        return true;
      endif;
      if media_net[m].table.chunk_valid then
        owners[media_net[m].table.chunk] := owners[media_net[m].table.chunk] + 1;
      endif;
    endif;
  endfor;
  return forall c: chunk_t do owners[c] = 1 endforall;
end;

startstate
begin
  undefine requests;
  for s: slot_t do
    requests[s].state := Free;
  endfor;

  undefine way;
  way.valid := false;
  undefine entries;
  for p: page_t do
    for l: line_t do
      entries[p][l].state := Idle;
    endfor;
    writebacks[p] := 0;
  endfor;

  undefine media_net;
  for m: media_slot_t do
    media_net[m].valid := false;
  endfor;

  -- an all-zero table line: every line zero, no chunk
  undefine vector_table;
  for p: page_t do
    for l: line_t do
      vector_table[p].nonzero[l] := false;
      vector_table[p].pattern[l] := false;
    endfor;
    vector_table[p].chunk_valid := false;
    vector_table[p].dict_valid := false;
    table_current[p] := true;
  endfor;
  undefine line_store;

  undefine allocator_net;
  for a: allocator_slot_t do
    allocator_net[a].valid := false;
  endfor;
  for c: chunk_t do
    free_pool[c] := true;
  endfor;

  for p: page_t do
    for l: line_t do
      reference[p][l] := Zero;
    endfor;
  endfor;
end;

-- host

ruleset s: slot_t; p: page_t; l: line_t do
  rule "host issues read"
    requests[s].state = Free & Addressable(p, l)
  ==>
  begin
    requests[s].state := Queued;
    requests[s].write := false;
    requests[s].page := p;
    requests[s].line := l;
  endrule;
endruleset;

-- page 1 has one line, so its two pattern values behave alike
ruleset s: slot_t; p: page_t; l: line_t; d: data_t do
  rule "host issues write"
    requests[s].state = Free & Addressable(p, l) & !(p = 1 & d = Repeat2)
  ==>
  begin
    requests[s].state := Queued;
    requests[s].write := true;
    requests[s].page := p;
    requests[s].line := l;
    requests[s].data := d;
  endrule;
endruleset;

rule "flush writes back the vector"
  FLUSH & way.valid & !way.fill_pending & way.dirty
  & !(WRITEBACK_SERIAL & WritebackInFlight(way.page))
  & MediaRoom() >= 1
==>
begin
  Writeback();
endrule;

-- slice

ruleset s: slot_t do
  rule "request misses the vector cache"
    requests[s].state = Queued
    & !(way.valid & way.page = requests[s].page)
    & Evictable()
    & !(WRITEBACK_HOLD & WritebackInFlight(requests[s].page))
    & MediaRoom() >= 2
  ==>
  begin
    Miss(requests[s].page);
  endrule;

  rule "request is ordered"
    requests[s].state = Queued
    & Cached(requests[s].page)
    & entries[requests[s].page][requests[s].line].state = Idle
    & MediaRoom() >= 1
    & AllocatorRoom() >= 1
  ==>
  begin
    Serve(s);
  endrule;
endruleset;

ruleset p: page_t; l: line_t do
  rule "pending-update table issues write after grant"
    entries[p][l].state = ChunkWait
    & Cached(p)
    & way.vector.chunk_valid
    & MediaRoom() >= 1
  ==>
  begin
    SendLineWrite(p, l, way.vector.chunk, true);
    entries[p][l].state := Writing;
  endrule;
endruleset;

-- media, in any order over both ports

ruleset m: media_slot_t do
  rule "media serves request and slice receives response"
    media_net[m].valid
  ==>
  var message: media_message_t;
  begin
    message := media_net[m];
    RemoveMedia(m);
    switch message.kind
    case LineRead:
      if isundefined(line_store[message.chunk][message.line]) then
        error "media read of a chunk line that holds no data";
      endif;
      ReceiveLineData(message.page, message.line, line_store[message.chunk][message.line]);
    case LineWrite:
      line_store[message.chunk][message.line] := message.fresh;
      ReceiveLineAck(message.page, message.line, message.tracked);
    case VectorRead:
      if !table_current[message.page] then
        error "vector fill reads a table line older than the newest vector";
      endif;
      ReceiveVectorData(message.page, vector_table[message.page]);
    case VectorWrite:
      vector_table[message.page] := message.table;
      table_current[message.page] := message.fresh;
      ReceiveVectorAck(message.page);
    endswitch;
  endrule;
endruleset;

-- allocator

ruleset a: allocator_slot_t; c: chunk_t do
  rule "allocator grants chunk and slice receives it"
    allocator_net[a].valid & free_pool[c]
  ==>
  var page: page_t;
  begin
    page := allocator_net[a].page;
    undefine allocator_net[a];
    allocator_net[a].valid := false;
    free_pool[c] := false;
    ReceiveChunkGrant(page, c);
  endrule;
endruleset;

-- properties

invariant "the newest copy of every vector is kept"
  forall p: page_t do NewestKept(p) endforall;

invariant "every chunk has exactly one owner"
  ChunksOwnedOnce();

invariant "the newest vector is whole and every line holds the last write ordered to it"
  forall p: page_t do PageSound(p) endforall;

-- a request and its response are one step, which is exact only while this holds
invariant "at most one media access per address is in flight"
  CHANNEL_CHECKS -> SingleAccess();

-- a channel that runs short of room would block steps that the unit can take
invariant "every channel has room for the next step"
  CHANNEL_CHECKS -> MediaRoom() >= 2 & AllocatorRoom() >= 1;

ruleset s: slot_t do
  liveness "every outstanding request can complete"
    !PROGRESS | requests[s].state = Free;
endruleset;
