const
  WAYS: 2;
  PAGES: 3;
  LINES: 2;
  PUT_ENTRIES: 2;
  RD_ENTRIES: 1;
  WR_ENTRIES: 2;
  FILL_SLOTS: 1;
  WB_SLOTS: 1;
  CHUNKS: 3;
  REQUESTS: 3;
  STALL_LIMIT: 12;

  -- rules of the pipeline, each of which gives a counterexample when false
  WHOLE_VECTOR_BYPASS: true;
  BYPASS: true;
  STALL: true;
  SQUASH: true;
  WRITEBACK_HOLD: true;
  FILL_PENDING_WAIT: true;
  CHUNK_REQUESTED: true;
  ALLOCATION_MATCH: true;
  PIN_HELD_WAYS: true;
  DICTIONARY_CHECK: true;

  -- false leaves the host only writes, for the shortest trace of two writes
  HOST_READS: true;

type
  way_t: 0..WAYS-1;
  page_t: scalarset(PAGES);
  line_t: 0..LINES-1;
  put_t: 0..PUT_ENTRIES-1;
  rdq_t: 0..RD_ENTRIES-1;
  wrq_t: 0..WR_ENTRIES-1;
  fill_t: 0..FILL_SLOTS-1;
  wb_t: 0..WB_SLOTS-1;
  chunk_t: 0..CHUNKS-1;
  dict_t: 0..1;
  olderset_t: array [wrq_t] of boolean;

  -- V_A and V_B are loaded in the dictionary, V_C is only ever real
  value_t: enum { V_ZERO, V_A, V_B, V_C };
  valueset_t: array [value_t] of boolean;

  vector_t: record
    valid: boolean;
    tag: page_t;
    dirty: boolean;
    fill_pending: boolean;
    chunk_requested: boolean;
    chunk_valid: boolean;
    chunk: chunk_t;
    owner: put_t;
    dict_valid: boolean;
    dict: dict_t;
    zero: array [line_t] of boolean;
    pattern: array [line_t] of boolean;
  end;

  mvec_t: record
    nonzero: array [line_t] of boolean;
    pattern: array [line_t] of boolean;
    chunk_valid: boolean;
    chunk: chunk_t;
    dict_valid: boolean;
    dict: dict_t;
  end;

  opkind_t: enum { OP_READ, OP_ZERO, OP_REPEAT, OP_REAL, OP_FILL, OP_ACK, OP_GRANT };

  op_t: record
    kind: opkind_t;
    page: page_t;
    line: line_t;
    value: value_t;
    rdq: rdq_t;
    wrq: wrq_t;
    entry: put_t;
    fill: fill_t;
    way: way_t;
  end;

  p1_t: record
    valid: boolean;
    op: op_t;
  end;

  p2_t: record
    valid: boolean;
    op: op_t;
    hit: boolean;
    way: way_t;
    vec: vector_t;
    victim_ok: boolean;
  end;

  p3_t: record
    valid: boolean;
    op: op_t;
    hit: boolean;
    way: way_t;
    vec: vector_t;
    victim_ok: boolean;
    busy: boolean;
    dict_read: dict_t;
    adjacent: boolean;
  end;

  u_t: record
    valid: boolean;
    way: way_t;
    vec: vector_t;
  end;

  rdin_t: record
    valid: boolean;
    page: page_t;
    line: line_t;
    allowed: valueset_t;
  end;

  wrin_t: record
    valid: boolean;
    kind: opkind_t;
    page: page_t;
    line: line_t;
    value: value_t;
    older: olderset_t;
  end;

  rdq_entry_t: record
    valid: boolean;
    issued: boolean;
    page: page_t;
    line: line_t;
    allowed: valueset_t;
  end;

  wrq_entry_t: record
    valid: boolean;
    issued: boolean;
    kind: opkind_t;
    page: page_t;
    line: line_t;
    value: value_t;
    older: olderset_t;
    dep_valid: boolean;
    dep: wrq_t;
    tail: boolean;
  end;

  opreg_t: record
    valid: boolean;
    op: op_t;
  end;

  put_state_t: enum { PUT_FREE, PUT_CHUNK_REQ, PUT_WAIT_CHUNK, PUT_GRANTED, PUT_GRANT_OP,
                      PUT_READY, PUT_ISSUED, PUT_ACKED, PUT_ACK_OP };

  put_entry_t: record
    state: put_state_t;
    read: boolean;
    page: page_t;
    line: line_t;
    way: way_t;
    owner: put_t;
    chunk: chunk_t;
    value: value_t;
    allowed: valueset_t;
  end;

  fill_state_t: enum { FILL_FREE, FILL_WAIT_WB, FILL_SEND, FILL_WAIT_DATA, FILL_READY, FILL_OP };

  fill_slot_t: record
    state: fill_state_t;
    page: page_t;
    way: way_t;
    wb: wb_t;
    data: mvec_t;
  end;

  wb_state_t: enum { WB_FREE, WB_SEND, WB_WAIT_ACK };

  wb_slot_t: record
    state: wb_state_t;
    page: page_t;
    data: mvec_t;
  end;

  mrsp_kind_t: enum { R_LINE_READ_DONE, R_LINE_WRITE_ACK, R_VEC_DATA, R_VEC_WRITE_ACK, R_CHUNK_GRANT };

  mrsp_t: record
    valid: boolean;
    kind: mrsp_kind_t;
    entry: put_t;
    fill: fill_t;
    wb: wb_t;
    chunk: chunk_t;
    data: mvec_t;
  end;

  -- media side: one outstanding request per source
  mput_t: record
    valid: boolean;
    chunk_request: boolean;
    write: boolean;
    page: page_t;
    line: line_t;
    chunk: chunk_t;
    value: value_t;
  end;

  mfill_t: record
    valid: boolean;
    page: page_t;
  end;

  mwb_t: record
    valid: boolean;
    page: page_t;
    data: mvec_t;
  end;

  state_t: record
    sram: array [way_t] of vector_t;
    u: u_t;
    p1: p1_t;
    p2: p2_t;
    p3: p3_t;
    rdin: rdin_t;
    wrin: wrin_t;
    rdq: array [rdq_t] of rdq_entry_t;
    wrq: array [wrq_t] of wrq_entry_t;
    qreg: opreg_t;
    qturn: boolean;
    squash_q: boolean;
    rd_done_q: array [rdq_t] of boolean;
    rd_unissue_q: array [rdq_t] of boolean;
    wr_done_q: array [wrq_t] of boolean;
    wr_unissue_q: array [wrq_t] of boolean;
    iop: opreg_t;
    table: array [put_t] of put_entry_t;
    fill: array [fill_t] of fill_slot_t;
    wb: array [wb_t] of wb_slot_t;
    mrsp: mrsp_t;
    requests: 0..REQUESTS;
    stall: 0..STALL_LIMIT;
    rd_credits: 0..RD_ENTRIES;
    wr_credits: 0..WR_ENTRIES;
    mput: array [put_t] of mput_t;
    mfill: array [fill_t] of mfill_t;
    mwb: array [wb_t] of mwb_t;
    vt: array [page_t] of mvec_t;
    chunk_data: array [chunk_t] of array [line_t] of value_t;
    chunk_used: array [chunk_t] of boolean;
    chunk_page: array [chunk_t] of page_t;
    ref: array [page_t] of array [line_t] of value_t;
  end;

var
  s: state_t;

-- dictionary contents and hash
function dict_value(d: dict_t): value_t;
begin
  if d = 0 then
    return V_A;
  endif;
  return V_B;
end;

function hash(x: value_t): dict_t;
begin
  assert x = V_A | x = V_B "hash of a value outside the dictionary";
  if x = V_A then
    return 0;
  endif;
  return 1;
end;

function is_write(k: opkind_t): boolean;
begin
  return k = OP_ZERO | k = OP_REPEAT | k = OP_REAL;
end;

function is_host(k: opkind_t): boolean;
begin
  return k = OP_READ | is_write(k);
end;

function to_media(v: vector_t): mvec_t;
var m: mvec_t;
begin
  undefine m;
  for l: line_t do
    m.nonzero[l] := !v.zero[l];
    m.pattern[l] := v.pattern[l];
  endfor;
  m.chunk_valid := v.chunk_valid;
  if v.chunk_valid then
    m.chunk := v.chunk;
  endif;
  m.dict_valid := v.dict_valid;
  if v.dict_valid then
    m.dict := v.dict;
  endif;
  return m;
end;

function from_media(m: mvec_t; p: page_t): vector_t;
var v: vector_t;
begin
  undefine v;
  v.valid := true;
  v.tag := p;
  v.dirty := false;
  v.fill_pending := false;
  v.chunk_requested := false;
  for l: line_t do
    v.zero[l] := !m.nonzero[l];
    v.pattern[l] := m.pattern[l];
  endfor;
  v.chunk_valid := m.chunk_valid;
  if m.chunk_valid then
    v.chunk := m.chunk;
  endif;
  v.dict_valid := m.dict_valid;
  if m.dict_valid then
    v.dict := m.dict;
  endif;
  return v;
end;

function zero_mvec(): mvec_t;
var m: mvec_t;
begin
  undefine m;
  for l: line_t do
    m.nonzero[l] := false;
    m.pattern[l] := false;
  endfor;
  m.chunk_valid := false;
  m.dict_valid := false;
  return m;
end;

function invalid_vector(): vector_t;
var v: vector_t;
begin
  undefine v;
  v.valid := false;
  return v;
end;

function put_idle(): put_entry_t;
var e: put_entry_t;
begin
  undefine e;
  e.state := PUT_FREE;
  return e;
end;

-- way as the cache holds it after the write in the update stage
function effective(w: way_t): vector_t;
begin
  if s.u.valid & s.u.way = w then
    return s.u.vec;
  endif;
  return s.sram[w];
end;

function decode(v: vector_t; l: line_t): value_t;
begin
  if v.zero[l] then
    return V_ZERO;
  endif;
  if v.pattern[l] then
    assert v.dict_valid "pattern line without a dictionary index";
    return dict_value(v.dict);
  endif;
  assert v.chunk_valid "real line without a chunk";
  return s.chunk_data[v.chunk][l];
end;

function line_value(p: page_t; l: line_t): value_t;
var v: vector_t;
begin
  for w: way_t do
    v := effective(w);
    if v.valid then
      if v.tag = p & !v.fill_pending then
        return decode(v, l);
      endif;
    endif;
  endfor;
  for b: wb_t do
    if s.wb[b].state != WB_FREE then
      if s.wb[b].page = p then
        return decode(from_media(s.wb[b].data, p), l);
      endif;
    endif;
  endfor;
  return decode(from_media(s.vt[p], p), l);
end;

function line_write_pending(p: page_t; l: line_t): boolean;
begin
  for e: put_t do
    if s.table[e].state != PUT_FREE then
      if !s.table[e].read & s.table[e].page = p & s.table[e].line = l then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function line_consistent(p: page_t; l: line_t): boolean;
begin
  if line_write_pending(p, l) then
    return true;
  endif;
  return line_value(p, l) = s.ref[p][l];
end;

function one_way_per_page(): boolean;
var v: vector_t;
var x: vector_t;
begin
  for w: way_t do
    for k: way_t do
      v := effective(w);
      x := effective(k);
      if w != k & v.valid & x.valid then
        if v.tag = x.tag then
          return false;
        endif;
      endif;
    endfor;
  endfor;
  return true;
end;

function stage_page(p: page_t; valid: boolean; q: page_t): boolean;
begin
  if valid then
    return p = q;
  endif;
  return true;
end;

function one_page_in_flight(): boolean;
var p: page_t;
var any: boolean;
begin
  any := false;
  if s.u.valid then
    p := s.u.vec.tag;
    any := true;
  endif;
  if s.p3.valid then
    if any & s.p3.op.page != p then
      return false;
    endif;
    p := s.p3.op.page;
    any := true;
  endif;
  if s.p2.valid then
    if any & s.p2.op.page != p then
      return false;
    endif;
    p := s.p2.op.page;
    any := true;
  endif;
  if s.p1.valid then
    if any & s.p1.op.page != p then
      return false;
    endif;
  endif;
  return true;
end;

function one_access_per_line(): boolean;
begin
  for e: put_t do
    for k: put_t do
      if e != k & s.table[e].state != PUT_FREE & s.table[k].state != PUT_FREE then
        if s.table[e].page = s.table[k].page & s.table[e].line = s.table[k].line then
          return false;
        endif;
      endif;
    endfor;
  endfor;
  return true;
end;

function no_fill_over_writeback(): boolean;
begin
  for f: fill_t do
    for b: wb_t do
      if s.mfill[f].valid & s.mwb[b].valid then
        if s.mfill[f].page = s.mwb[b].page then
          return false;
        endif;
      endif;
    endfor;
  endfor;
  return true;
end;

-- a younger op may not issue while an op of another page of the set is between read and write
function hazard(o: state_t; p: page_t): boolean;
begin
  if !STALL then
    return false;
  endif;
  if o.p1.valid then
    if o.p1.op.page != p then
      return true;
    endif;
  endif;
  if o.p2.valid then
    if o.p2.op.page != p then
      return true;
    endif;
  endif;
  if o.p3.valid then
    if o.p3.op.page != p then
      return true;
    endif;
  endif;
  return false;
end;

function write_eligible(o: state_t; i: wrq_t): boolean;
begin
  if !o.wrq[i].valid | o.wrq[i].issued then
    return false;
  endif;
  if o.wrq[i].dep_valid then
    return o.wrq[o.wrq[i].dep].issued;
  endif;
  return true;
end;

function read_eligible(o: state_t; i: rdq_t): boolean;
begin
  return o.rdq[i].valid & !o.rdq[i].issued;
end;

function media_busy(): boolean;
begin
  if s.mrsp.valid then
    return true;
  endif;
  for e: put_t do
    if s.mput[e].valid then
      return true;
    endif;
  endfor;
  for f: fill_t do
    if s.mfill[f].valid then
      return true;
    endif;
  endfor;
  for b: wb_t do
    if s.mwb[b].valid then
      return true;
    endif;
  endfor;
  return false;
end;

function all_idle(): boolean;
begin
  if s.rdin.valid | s.wrin.valid | s.qreg.valid | s.iop.valid then
    return false;
  endif;
  if s.p1.valid | s.p2.valid | s.p3.valid | s.u.valid | s.mrsp.valid then
    return false;
  endif;
  for i: rdq_t do
    if s.rdq[i].valid then
      return false;
    endif;
  endfor;
  for i: wrq_t do
    if s.wrq[i].valid then
      return false;
    endif;
  endfor;
  for e: put_t do
    if s.table[e].state != PUT_FREE then
      return false;
    endif;
  endfor;
  for f: fill_t do
    if s.fill[f].state != FILL_FREE then
      return false;
    endif;
  endfor;
  for b: wb_t do
    if s.wb[b].state != WB_FREE then
      return false;
    endif;
  endfor;
  return true;
end;

-- one clock edge of the slice
procedure clock();
var
  o: state_t;
  v: vector_t;
  nv: vector_t;
  hit: boolean;
  way: way_t;
  op: op_t;
  replay: boolean;
  squash: boolean;
  q_squash: boolean;
  write_u: boolean;
  alloc: boolean;
  alloc_line: line_t;
  done_write: boolean;
  done_page: page_t;
  done_line: line_t;
  done_value: value_t;
  done_wrq: wrq_t;
  done_read: boolean;
  free_found: boolean;
  entry: put_t;
  slot: fill_t;
  wslot: wb_t;
  found: boolean;
  free_pattern: boolean;
  held: array [way_t] of boolean;
  eligible: array [way_t] of boolean;
  issued: boolean;
  direct: boolean;
  rd_free: rdq_t;
  wr_free: wrq_t;
  sent: boolean;
  x: value_t;
begin
  o := s;
  replay := false;
  squash := false;
  write_u := false;
  alloc := false;
  done_write := false;
  done_read := false;
  undefine alloc_line;

  -- update stage writes the SRAM
  if o.u.valid then
    s.sram[o.u.way] := o.u.vec;
  endif;
  undefine s.u;
  s.u.valid := false;

  -- decision stage results reach the queue one cycle later
  for i: rdq_t do
    if o.rd_done_q[i] then
      undefine s.rdq[i];
      s.rdq[i].valid := false;
      s.rd_credits := s.rd_credits + 1;
    elsif o.rd_unissue_q[i] then
      s.rdq[i].issued := false;
    endif;
    s.rd_done_q[i] := false;
    s.rd_unissue_q[i] := false;
  endfor;
  for i: wrq_t do
    if o.wr_done_q[i] then
      undefine s.wrq[i];
      s.wrq[i].valid := false;
      s.wr_credits := s.wr_credits + 1;
    elsif o.wr_unissue_q[i] then
      s.wrq[i].issued := false;
    endif;
    if o.wrq[i].valid & !o.wr_done_q[i] then
      if o.wrq[i].dep_valid then
        if o.wr_done_q[o.wrq[i].dep] then
          s.wrq[i].dep_valid := false;
          undefine s.wrq[i].dep;
        endif;
      endif;
    endif;
    s.wr_done_q[i] := false;
    s.wr_unissue_q[i] := false;
  endfor;

  -- a write of the set held in the replay register when the previous cycle replayed a write
  q_squash := false;
  if o.squash_q & o.qreg.valid then
    if is_write(o.qreg.op.kind) then
      q_squash := true;
    endif;
  endif;

  -- media response register
  if o.mrsp.valid then
    switch o.mrsp.kind
    case R_LINE_READ_DONE:
      assert o.table[o.mrsp.entry].state = PUT_ISSUED "read done for an idle entry";
      s.table[o.mrsp.entry] := put_idle();
    case R_LINE_WRITE_ACK:
      assert o.table[o.mrsp.entry].state = PUT_ISSUED "write acknowledge for an idle entry";
      s.table[o.mrsp.entry].state := PUT_ACKED;
    case R_CHUNK_GRANT:
      assert o.table[o.mrsp.entry].state = PUT_WAIT_CHUNK "grant for an entry that did not ask";
      s.table[o.mrsp.entry].state := PUT_GRANTED;
      s.table[o.mrsp.entry].chunk := o.mrsp.chunk;
    case R_VEC_DATA:
      assert o.fill[o.mrsp.fill].state = FILL_WAIT_DATA "fill data for an idle slot";
      s.fill[o.mrsp.fill].state := FILL_READY;
      s.fill[o.mrsp.fill].data := o.mrsp.data;
    case R_VEC_WRITE_ACK:
      assert o.wb[o.mrsp.wb].state = WB_WAIT_ACK "writeback acknowledge for an idle slot";
      undefine s.wb[o.mrsp.wb];
      s.wb[o.mrsp.wb].state := WB_FREE;
    endswitch;
  endif;
  undefine s.mrsp;
  s.mrsp.valid := false;

  -- decision stage
  if o.p3.valid then
    op := o.p3.op;
    v := o.p3.vec;
    hit := o.p3.hit;
    way := o.p3.way;
    if o.p3.adjacent & BYPASS then
      if WHOLE_VECTOR_BYPASS then
        v := o.u.vec;
        hit := true;
        way := o.u.way;
      elsif hit & way = o.u.way then
        v.zero := o.u.vec.zero;
        v.pattern := o.u.vec.pattern;
      endif;
    endif;
    nv := v;

    switch op.kind
    case OP_FILL:
      nv := from_media(o.fill[op.fill].data, op.page);
      write_u := true;
      way := op.way;
      undefine s.fill[op.fill];
      s.fill[op.fill].state := FILL_FREE;

    case OP_ACK:
      nv.zero[op.line] := false;
      nv.pattern[op.line] := false;
      nv.dirty := true;
      write_u := true;
      s.table[op.entry] := put_idle();

    case OP_GRANT:
      nv.chunk_valid := true;
      nv.chunk := o.table[op.entry].chunk;
      nv.chunk_requested := false;
      undefine nv.owner;
      nv.dirty := true;
      write_u := true;
      for k: put_t do
        if k = op.entry then
          s.table[k].state := PUT_READY;
          undefine s.table[k].owner;
        elsif o.table[k].state = PUT_WAIT_CHUNK then
          if o.table[k].owner = op.entry then
            s.table[k].state := PUT_READY;
            s.table[k].chunk := o.table[op.entry].chunk;
            undefine s.table[k].owner;
          endif;
        endif;
      endfor;

    else
      -- host request
      if !hit then
        slot := 0;
        found := false;
        for f: fill_t do
          if !found & o.fill[f].state = FILL_FREE then
            slot := f;
            found := true;
          endif;
        endfor;
        if !o.p3.victim_ok | !found then
          replay := true;
        elsif v.valid & v.dirty & o.wb[0].state != WB_FREE then
          replay := true;
        else
          -- install the tag with fill pending
          if v.valid & v.dirty then
            s.wb[0].state := WB_SEND;
            s.wb[0].page := v.tag;
            s.wb[0].data := to_media(v);
          endif;
          s.fill[slot].page := op.page;
          s.fill[slot].way := way;
          s.fill[slot].state := FILL_SEND;
          if o.wb[0].state != WB_FREE then
            if o.wb[0].page = op.page & WRITEBACK_HOLD then
              s.fill[slot].state := FILL_WAIT_WB;
              s.fill[slot].wb := 0;
            endif;
          endif;
          undefine nv;
          nv.valid := true;
          nv.tag := op.page;
          nv.dirty := false;
          nv.fill_pending := true;
          nv.chunk_requested := false;
          nv.chunk_valid := false;
          nv.dict_valid := false;
          write_u := true;
          replay := true;
        endif;
      elsif (v.fill_pending & FILL_PENDING_WAIT) | o.p3.busy then
        replay := true;
      else
        switch op.kind
        case OP_READ:
          if v.zero[op.line] then
            assert o.rdq[op.rdq].allowed[V_ZERO] "read returns zero against the reference";
            done_read := true;
          elsif v.pattern[op.line] then
            if isundefined(o.p3.dict_read) then
              replay := true;
            elsif o.p3.dict_read != v.dict & DICTIONARY_CHECK then
              replay := true;
            else
              assert o.rdq[op.rdq].allowed[dict_value(o.p3.dict_read)] "pattern read returns a stale value";
              done_read := true;
            endif;
          else
            assert v.chunk_valid "real line without a chunk";
            found := false;
            entry := 0;
            for e: put_t do
              if !found & o.table[e].state = PUT_FREE then
                entry := e;
                found := true;
              endif;
            endfor;
            if !found then
              replay := true;
            else
              s.table[entry].state := PUT_READY;
              s.table[entry].read := true;
              s.table[entry].page := op.page;
              s.table[entry].line := op.line;
              s.table[entry].way := way;
              s.table[entry].chunk := v.chunk;
              s.table[entry].allowed := o.rdq[op.rdq].allowed;
              alloc := true;
              alloc_line := op.line;
              done_read := true;
            endif;
          endif;

        case OP_ZERO:
          nv.zero[op.line] := true;
          nv.pattern[op.line] := false;
          nv.dirty := true;
          write_u := true;
          done_write := true;

        case OP_REPEAT, OP_REAL:
          free_pattern := false;
          if op.kind = OP_REPEAT then
            free_pattern := true;
            for l: line_t do
              if v.pattern[l] then
                free_pattern := false;
              endif;
            endfor;
            if v.dict_valid then
              if v.dict = hash(op.value) then
                free_pattern := true;
              endif;
            endif;
          endif;
          if free_pattern then
            nv.pattern[op.line] := true;
            nv.zero[op.line] := false;
            nv.dict_valid := true;
            nv.dict := hash(op.value);
            nv.dirty := true;
            write_u := true;
            done_write := true;
          else
            found := false;
            entry := 0;
            for e: put_t do
              if !found & o.table[e].state = PUT_FREE then
                entry := e;
                found := true;
              endif;
            endfor;
            if !found then
              replay := true;
            else
              s.table[entry].read := false;
              s.table[entry].page := op.page;
              s.table[entry].line := op.line;
              s.table[entry].way := way;
              s.table[entry].value := op.value;
              if v.chunk_valid then
                s.table[entry].state := PUT_READY;
                s.table[entry].chunk := v.chunk;
              elsif v.chunk_requested & CHUNK_REQUESTED then
                s.table[entry].state := PUT_WAIT_CHUNK;
                s.table[entry].owner := v.owner;
              else
                s.table[entry].state := PUT_CHUNK_REQ;
                s.table[entry].owner := entry;
                nv.chunk_requested := true;
                nv.owner := entry;
                write_u := true;
              endif;
              alloc := true;
              alloc_line := op.line;
              done_write := true;
            endif;
          endif;
        endswitch;
      endif;

      if replay then
        if op.kind = OP_READ then
          s.rd_unissue_q[op.rdq] := true;
        else
          s.wr_unissue_q[op.wrq] := true;
          squash := SQUASH;
        endif;
      endif;

      if done_read then
        s.rd_done_q[op.rdq] := true;
      endif;

      if done_write then
        for i: wrq_t do
          assert !o.wrq[op.wrq].older[i] "writes to a page performed out of order";
        endfor;
        done_page := op.page;
        done_line := op.line;
        done_value := op.value;
        done_wrq := op.wrq;
        s.wr_done_q[op.wrq] := true;
      endif;
    endswitch;

    if write_u then
      s.u.valid := true;
      s.u.way := way;
      s.u.vec := nv;
    endif;
  endif;

  s.squash_q := squash;

  -- dictionary and table stage
  undefine s.p3;
  s.p3.valid := false;
  if o.p2.valid & !(squash & is_write(o.p2.op.kind)) then
    s.p3.valid := true;
    s.p3.op := o.p2.op;
    s.p3.victim_ok := o.p2.victim_ok;
    v := o.p2.vec;
    hit := o.p2.hit;
    way := o.p2.way;
    if o.u.valid & BYPASS then
      if WHOLE_VECTOR_BYPASS then
        v := o.u.vec;
        hit := true;
        way := o.u.way;
      elsif hit & way = o.u.way then
        v.zero := o.u.vec.zero;
        v.pattern := o.u.vec.pattern;
      endif;
    endif;
    s.p3.vec := v;
    s.p3.hit := hit;
    s.p3.way := way;
    if o.p2.op.kind = OP_READ & hit then
      if v.dict_valid then
        s.p3.dict_read := v.dict;
      endif;
    endif;
    s.p3.busy := false;
    if is_host(o.p2.op.kind) then
      for e: put_t do
        if o.table[e].state != PUT_FREE then
          if o.table[e].page = o.p2.op.page & o.table[e].line = o.p2.op.line then
            s.p3.busy := true;
          endif;
        endif;
      endfor;
      if alloc & ALLOCATION_MATCH then
        if alloc_line = o.p2.op.line & o.p3.op.page = o.p2.op.page then
          s.p3.busy := true;
        endif;
      endif;
    endif;
    s.p3.adjacent := write_u;
  elsif o.p2.valid then
    s.wr_unissue_q[o.p2.op.wrq] := true;
  endif;

  -- tag compare
  undefine s.p2;
  s.p2.valid := false;
  if o.p1.valid & !(squash & is_write(o.p1.op.kind)) then
    op := o.p1.op;
    s.p2.valid := true;
    s.p2.op := op;
    if !is_host(op.kind) then
      hit := true;
      way := op.way;
      s.p2.victim_ok := false;
    else
      hit := false;
      way := 0;
      for w: way_t do
        if o.sram[w].valid then
          if o.sram[w].tag = op.page then
            hit := true;
            way := w;
          endif;
        endif;
      endfor;
      if !hit then
        for w: way_t do
          held[w] := false;
          for e: put_t do
            if o.table[e].state != PUT_FREE then
              if o.table[e].way = w then
                held[w] := true;
              endif;
            endif;
          endfor;
          eligible[w] := !held[w] | !PIN_HELD_WAYS;
          if o.sram[w].valid then
            if o.sram[w].fill_pending then
              eligible[w] := false;
            endif;
          endif;
        endfor;
        found := false;
        for w: way_t do
          if !found & eligible[w] & !o.sram[w].valid then
            way := w;
            found := true;
          endif;
        endfor;
        for w: way_t do
          if !found & eligible[w] then
            way := w;
            found := true;
          endif;
        endfor;
        s.p2.victim_ok := found;
      else
        s.p2.victim_ok := false;
      endif;
    endif;
    v := o.sram[way];
    if o.u.valid & BYPASS then
      if WHOLE_VECTOR_BYPASS then
        v := o.u.vec;
        hit := true;
        way := o.u.way;
      elsif hit & way = o.u.way then
        v.zero := o.u.vec.zero;
        v.pattern := o.u.vec.pattern;
      endif;
    endif;
    s.p2.hit := hit;
    s.p2.way := way;
    s.p2.vec := v;
  elsif o.p1.valid then
    s.wr_unissue_q[o.p1.op.wrq] := true;
  endif;

  -- SRAM read: internal op, then the replay register, then a new read
  undefine s.p1;
  s.p1.valid := false;
  issued := false;
  direct := false;
  if !o.u.valid then
    if o.iop.valid then
      if !hazard(o, o.iop.op.page) then
        s.p1.valid := true;
        s.p1.op := o.iop.op;
        issued := true;
      endif;
    elsif o.qreg.valid then
      if !hazard(o, o.qreg.op.page) & !q_squash then
        issued := true;
        if squash & is_write(o.qreg.op.kind) then
          s.wr_unissue_q[o.qreg.op.wrq] := true;
        else
          s.p1.valid := true;
          s.p1.op := o.qreg.op;
        endif;
      endif;
    elsif o.rdin.valid then
      if !hazard(o, o.rdin.page) then
        direct := true;
      endif;
    endif;
  endif;
  if o.iop.valid & issued then
    undefine s.iop;
    s.iop.valid := false;
  endif;
  if o.qreg.valid & !o.iop.valid & issued then
    undefine s.qreg;
    s.qreg.valid := false;
  endif;
  if q_squash then
    s.wrq[o.qreg.op.wrq].issued := false;
    undefine s.qreg;
    s.qreg.valid := false;
  endif;

  -- enqueue the read lane
  if o.rdin.valid then
    found := false;
    rd_free := 0;
    for i: rdq_t do
      if !found & !o.rdq[i].valid then
        rd_free := i;
        found := true;
      endif;
    endfor;
    assert found "read queue overflow";
    s.rdq[rd_free].valid := true;
    s.rdq[rd_free].issued := direct;
    s.rdq[rd_free].page := o.rdin.page;
    s.rdq[rd_free].line := o.rdin.line;
    s.rdq[rd_free].allowed := o.rdin.allowed;
    if direct then
      undefine s.p1;
      s.p1.valid := true;
      s.p1.op.kind := OP_READ;
      s.p1.op.page := o.rdin.page;
      s.p1.op.line := o.rdin.line;
      s.p1.op.rdq := rd_free;
    endif;
    undefine s.rdin;
    s.rdin.valid := false;
  endif;

  -- enqueue the write lane behind the newest write to the page
  if o.wrin.valid then
    found := false;
    wr_free := 0;
    for i: wrq_t do
      if !found & !o.wrq[i].valid then
        wr_free := i;
        found := true;
      endif;
    endfor;
    assert found "write queue overflow";
    s.wrq[wr_free].valid := true;
    s.wrq[wr_free].issued := false;
    s.wrq[wr_free].kind := o.wrin.kind;
    s.wrq[wr_free].page := o.wrin.page;
    s.wrq[wr_free].line := o.wrin.line;
    s.wrq[wr_free].value := o.wrin.value;
    s.wrq[wr_free].older := o.wrin.older;
    s.wrq[wr_free].tail := true;
    s.wrq[wr_free].dep_valid := false;
    for i: wrq_t do
      if o.wrq[i].valid then
        if o.wrq[i].tail & o.wrq[i].page = o.wrin.page then
          if !o.wr_done_q[i] then
            s.wrq[wr_free].dep_valid := true;
            s.wrq[wr_free].dep := i;
          endif;
          s.wrq[i].tail := false;
        endif;
      endif;
    endfor;
    undefine s.wrin;
    s.wrin.valid := false;
  endif;

  -- load the replay register, reads and writes in turn
  if (!o.qreg.valid | (issued & !o.iop.valid)) & !o.squash_q then
    found := false;
    for i: rdq_t do
      if !found & read_eligible(o, i) & (o.qturn | !exists j: wrq_t do write_eligible(o, j) endexists) then
        found := true;
        s.rdq[i].issued := true;
        undefine s.qreg;
        s.qreg.valid := true;
        s.qreg.op.kind := OP_READ;
        s.qreg.op.page := o.rdq[i].page;
        s.qreg.op.line := o.rdq[i].line;
        s.qreg.op.rdq := i;
        s.qturn := false;
      endif;
    endfor;
    for i: wrq_t do
      if !found & write_eligible(o, i) then
        found := true;
        s.wrq[i].issued := true;
        undefine s.qreg;
        s.qreg.valid := true;
        s.qreg.op.kind := o.wrq[i].kind;
        s.qreg.op.page := o.wrq[i].page;
        s.qreg.op.line := o.wrq[i].line;
        s.qreg.op.value := o.wrq[i].value;
        s.qreg.op.wrq := i;
        s.qturn := true;
      endif;
    endfor;
  endif;

  -- load the internal op register: fills, then the lowest entry acknowledged or granted
  if !o.iop.valid | issued then
    found := false;
    for f: fill_t do
      if !found & o.fill[f].state = FILL_READY then
        found := true;
        s.fill[f].state := FILL_OP;
        undefine s.iop;
        s.iop.valid := true;
        s.iop.op.kind := OP_FILL;
        s.iop.op.page := o.fill[f].page;
        s.iop.op.way := o.fill[f].way;
        s.iop.op.fill := f;
      endif;
    endfor;
    for e: put_t do
      if !found & (o.table[e].state = PUT_ACKED | o.table[e].state = PUT_GRANTED) then
        found := true;
        undefine s.iop;
        s.iop.valid := true;
        s.iop.op.page := o.table[e].page;
        s.iop.op.way := o.table[e].way;
        s.iop.op.entry := e;
        if o.table[e].state = PUT_ACKED then
          s.table[e].state := PUT_ACK_OP;
          s.iop.op.kind := OP_ACK;
          s.iop.op.line := o.table[e].line;
        else
          s.table[e].state := PUT_GRANT_OP;
          s.iop.op.kind := OP_GRANT;
        endif;
      endif;
    endfor;
  endif;

  -- a fill held for a writeback of its page goes once the writeback is acknowledged
  for f: fill_t do
    if o.fill[f].state = FILL_WAIT_WB then
      if o.wb[o.fill[f].wb].state = WB_FREE then
        s.fill[f].state := FILL_SEND;
        undefine s.fill[f].wb;
      endif;
    endif;
  endfor;

  -- media request port: writeback, then fill, then line and chunk requests
  sent := false;
  for b: wb_t do
    if !sent & o.wb[b].state = WB_SEND then
      sent := true;
      s.wb[b].state := WB_WAIT_ACK;
      s.mwb[b].valid := true;
      s.mwb[b].page := o.wb[b].page;
      s.mwb[b].data := o.wb[b].data;
    endif;
  endfor;
  for f: fill_t do
    if !sent & o.fill[f].state = FILL_SEND then
      sent := true;
      s.fill[f].state := FILL_WAIT_DATA;
      s.mfill[f].valid := true;
      s.mfill[f].page := o.fill[f].page;
    endif;
  endfor;
  for e: put_t do
    if !sent & (o.table[e].state = PUT_CHUNK_REQ | o.table[e].state = PUT_READY) then
      sent := true;
      undefine s.mput[e];
      s.mput[e].valid := true;
      s.mput[e].page := o.table[e].page;
      if o.table[e].state = PUT_CHUNK_REQ then
        s.table[e].state := PUT_WAIT_CHUNK;
        s.mput[e].chunk_request := true;
      else
        s.table[e].state := PUT_ISSUED;
        s.mput[e].chunk_request := false;
        s.mput[e].write := !o.table[e].read;
        s.mput[e].line := o.table[e].line;
        s.mput[e].chunk := o.table[e].chunk;
        if !o.table[e].read then
          s.mput[e].value := o.table[e].value;
        endif;
      endif;
    endif;
  endfor;

  -- cycles without progress while media owes nothing
  if all_idle() | media_busy() | o.table != s.table | o.fill != s.fill | o.wb != s.wb |
     done_read | done_write | o.rdin.valid | o.wrin.valid then
    s.stall := 0;
  elsif s.stall < STALL_LIMIT then
    s.stall := s.stall + 1;
  endif;

  -- a write is ordered: reference memory and the reads that overlap it
  if done_write then
    s.ref[done_page][done_line] := done_value;
    if s.rdin.valid then
      if s.rdin.page = done_page & s.rdin.line = done_line then
        s.rdin.allowed[done_value] := true;
      endif;
    endif;
    for i: rdq_t do
      if s.rdq[i].valid then
        if s.rdq[i].page = done_page & s.rdq[i].line = done_line then
          s.rdq[i].allowed[done_value] := true;
        endif;
      endif;
    endfor;
    for e: put_t do
      if s.table[e].state != PUT_FREE then
        if s.table[e].read & s.table[e].page = done_page & s.table[e].line = done_line then
          s.table[e].allowed[done_value] := true;
        endif;
      endif;
    endfor;
    if s.wrin.valid then
      s.wrin.older[done_wrq] := false;
    endif;
    for i: wrq_t do
      if s.wrq[i].valid then
        s.wrq[i].older[done_wrq] := false;
      endif;
    endfor;
  endif;
end;

procedure reset_state();
begin
  undefine s;
  for w: way_t do
    s.sram[w] := invalid_vector();
  endfor;
  s.u.valid := false;
  s.p1.valid := false;
  s.p2.valid := false;
  s.p3.valid := false;
  s.rdin.valid := false;
  s.wrin.valid := false;
  for i: rdq_t do
    s.rdq[i].valid := false;
  endfor;
  for i: wrq_t do
    s.wrq[i].valid := false;
  endfor;
  s.qreg.valid := false;
  s.qturn := false;
  s.squash_q := false;
  for i: rdq_t do
    s.rd_done_q[i] := false;
    s.rd_unissue_q[i] := false;
  endfor;
  for i: wrq_t do
    s.wr_done_q[i] := false;
    s.wr_unissue_q[i] := false;
  endfor;
  s.iop.valid := false;
  for e: put_t do
    s.table[e] := put_idle();
    s.mput[e].valid := false;
  endfor;
  for f: fill_t do
    s.fill[f].state := FILL_FREE;
    s.mfill[f].valid := false;
  endfor;
  for b: wb_t do
    s.wb[b].state := WB_FREE;
    s.mwb[b].valid := false;
  endfor;
  s.mrsp.valid := false;
  s.requests := REQUESTS;
  s.stall := 0;
  s.rd_credits := RD_ENTRIES;
  s.wr_credits := WR_ENTRIES;
  for p: page_t do
    s.vt[p] := zero_mvec();
    for l: line_t do
      s.ref[p][l] := V_ZERO;
    endfor;
  endfor;
  for c: chunk_t do
    s.chunk_used[c] := false;
  endfor;
end;

startstate "reset"
begin
  reset_state();
end;

-- two pages cached, one of them dirty, and every page keeping the index of a
-- pattern line since overwritten, as earlier traffic leaves them, with one request fewer
ruleset a: page_t; b: page_t do
  startstate "warm"
  begin
    reset_state();
    for p: page_t do
      s.vt[p].dict_valid := true;
      s.vt[p].dict := 0;
    endfor;
    if a != b then
      s.sram[0] := from_media(s.vt[a], a);
      s.sram[0].dirty := true;
      s.sram[1] := from_media(s.vt[b], b);
    endif;
    s.requests := REQUESTS - 1;
  end;
end;

rule "clock"
  true
==>
begin
  clock();
end;

-- host requests
ruleset p: page_t; l: line_t do
  rule "host read"
    !s.rdin.valid & s.rd_credits > 0 & s.requests > 0 & HOST_READS
  ==>
  begin
    s.rdin.valid := true;
    s.rdin.page := p;
    s.rdin.line := l;
    for x: value_t do
      s.rdin.allowed[x] := false;
    endfor;
    s.rdin.allowed[s.ref[p][l]] := true;
    s.rd_credits := s.rd_credits - 1;
    s.requests := s.requests - 1;
  end;
end;

ruleset p: page_t; l: line_t; k: 0..3 do
  rule "host write"
    !s.wrin.valid & s.wr_credits > 0 & s.requests > 0
  ==>
  begin
    s.wrin.valid := true;
    s.wrin.page := p;
    s.wrin.line := l;
    if k = 0 then
      s.wrin.kind := OP_ZERO;
      s.wrin.value := V_ZERO;
    elsif k = 1 then
      s.wrin.kind := OP_REPEAT;
      s.wrin.value := V_A;
    elsif k = 2 then
      s.wrin.kind := OP_REPEAT;
      s.wrin.value := V_B;
    else
      s.wrin.kind := OP_REAL;
      s.wrin.value := V_C;
    endif;
    for i: wrq_t do
      s.wrin.older[i] := false;
      if s.wrq[i].valid & !s.wr_done_q[i] then
        if s.wrq[i].page = p then
          s.wrin.older[i] := true;
        endif;
      endif;
    endfor;
    s.wr_credits := s.wr_credits - 1;
    s.requests := s.requests - 1;
  end;
end;

-- media answers any outstanding request, in any order
ruleset e: put_t do
  rule "media line access"
    s.mput[e].valid & !s.mput[e].chunk_request & !s.mrsp.valid
  ==>
  begin
    undefine s.mrsp;
    s.mrsp.valid := true;
    s.mrsp.entry := e;
    if s.mput[e].write then
      s.chunk_data[s.mput[e].chunk][s.mput[e].line] := s.mput[e].value;
      s.mrsp.kind := R_LINE_WRITE_ACK;
    else
      assert s.table[e].allowed[s.chunk_data[s.mput[e].chunk][s.mput[e].line]] "real read returns a stale value";
      s.mrsp.kind := R_LINE_READ_DONE;
    endif;
    undefine s.mput[e];
    s.mput[e].valid := false;
  end;
end;

-- chunks are interchangeable, so the lowest free one is granted
ruleset e: put_t do
  rule "media chunk grant"
    s.mput[e].valid & s.mput[e].chunk_request & !s.mrsp.valid
  ==>
  var c: chunk_t;
  var found: boolean;
  begin
    found := false;
    c := 0;
    for d: chunk_t do
      if s.chunk_used[d] then
        assert s.chunk_page[d] != s.mput[e].page "second chunk granted to one page";
      elsif !found then
        c := d;
        found := true;
      endif;
    endfor;
    assert found "chunk pool exhausted";
    s.chunk_used[c] := true;
    s.chunk_page[c] := s.mput[e].page;
    undefine s.mrsp;
    s.mrsp.valid := true;
    s.mrsp.kind := R_CHUNK_GRANT;
    s.mrsp.entry := e;
    s.mrsp.chunk := c;
    undefine s.mput[e];
    s.mput[e].valid := false;
  end;
end;

ruleset f: fill_t do
  rule "media vector read"
    s.mfill[f].valid & !s.mrsp.valid
  ==>
  begin
    undefine s.mrsp;
    s.mrsp.valid := true;
    s.mrsp.kind := R_VEC_DATA;
    s.mrsp.fill := f;
    s.mrsp.data := s.vt[s.mfill[f].page];
    undefine s.mfill[f];
    s.mfill[f].valid := false;
  end;
end;

ruleset b: wb_t do
  rule "media vector write"
    s.mwb[b].valid & !s.mrsp.valid
  ==>
  begin
    s.vt[s.mwb[b].page] := s.mwb[b].data;
    undefine s.mrsp;
    s.mrsp.valid := true;
    s.mrsp.kind := R_VEC_WRITE_ACK;
    s.mrsp.wb := b;
    undefine s.mwb[b];
    s.mwb[b].valid := false;
  end;
end;

invariant "every line reads as the reference memory"
  forall p: page_t do forall l: line_t do line_consistent(p, l) endforall endforall;

invariant "one way per page"
  one_way_per_page();

invariant "ops between read and write of the set are of one page"
  one_page_in_flight();

invariant "at most one media access per line"
  one_access_per_line();

invariant "no fill of a page while its writeback is at media"
  no_fill_over_writeback();

invariant "the slice makes progress while media owes it nothing"
  s.stall < STALL_LIMIT;
