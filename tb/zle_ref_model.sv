package zle_ref_model;

  import zle_tb_pkg::*;

  // an either line is a repeat write whose outcome, pattern or real, the rules
  // leave to the timing inside the slice; the host sees the same data either way
  typedef enum int {
    KIND_ZERO,
    KIND_PATTERN,
    KIND_REAL,
    KIND_EITHER
  } kind_e;

  // a line may still look as it did this many cycles after a write to it is
  // accepted or acknowledged, so classification stays open for that long
  localparam longint unsigned SETTLE_CYCLES = 128;
  localparam longint unsigned FOREVER = 64'hFFFF_FFFF_FFFF_FFFF;

  // dictionary loads take effect within this many cycles of their AHB response
  localparam longint unsigned DICT_LOAD_CYCLES = 64;

  typedef struct {
    line_t data;
    bit optional;
  } media_write_t;

  class line_state;
    line_t history[$];
    int committed;
    media_write_t expected[$];
    int unacked;
  endclass

  class page_state;
    kind_e kind[64];
    longint unsigned busy_until[64];
    longint unsigned pattern_until[64];
    int pattern_lines;
    int either_lines;
    bit uncertain;
    logic [7:0] dict_index;
    longint unsigned index_since;
    bit chunk_valid;
    logic [23:0] chunk;
    bit needs_chunk;
    longint unsigned last_write;
    int open_writes;
  endclass

  typedef struct {
    addr_t addr;
    int low;
    longint unsigned accepted;
  } read_t;

  typedef struct {
    addr_t addr;
    int seq;
  } write_t;

  typedef struct {
    addr_t addr;
    int seq;
    longint unsigned due;
  } commit_t;

  int checked_writebacks = 0;

  value_t dictionary[256];
  page_state pages[logic [27:0]];
  line_state lines[addr_t];
  read_t reads[logic [11:0]];
  write_t writes[logic [11:0]];
  commit_t commits[$];

  // free-chunk FIFO and chunk ownership
  logic [23:0] pushed[$];
  int claimed_count;
  logic [27:0] chunk_owner[logic [23:0]];
  bit chunk_claimed[logic [23:0]];

  // fault injection for the bench's own test: zero writes kept as real
  function automatic bit inverted_rule();
    return fault == 2;
  endfunction

  function automatic void reset_all();
    for (int i = 0; i < dictionary_size; i++) begin
      dictionary[i] = '0;
    end
    pages.delete();
    lines.delete();
    reads.delete();
    writes.delete();
    commits.delete();
    pushed.delete();
    claimed_count = 0;
    chunk_owner.delete();
    chunk_claimed.delete();
  endfunction

  // pages

  function automatic page_state page_from_media(logic [27:0] number);
    page_state state = new;
    line_t vector = '0;
    addr_t key = vector_address(number);
    if (media_memory.exists(key)) begin
      vector = media_memory[key];
    end
    state.pattern_lines = 0;
    state.either_lines = 0;
    for (int l = 0; l < page_lines; l++) begin
      state.busy_until[l] = 0;
      state.pattern_until[l] = 0;
      if (!vector[l]) begin
        state.kind[l] = KIND_ZERO;
      end else if (vector[64 + l]) begin
        state.kind[l] = KIND_PATTERN;
        state.pattern_lines++;
      end else begin
        state.kind[l] = KIND_REAL;
      end
    end
    state.uncertain = 1'b0;
    state.dict_index = vector[160:153];
    state.index_since = 0;
    state.chunk_valid = vector[152];
    state.chunk = vector[151:128];
    state.needs_chunk = 1'b0;
    state.last_write = 0;
    return state;
  endfunction

  function automatic page_state page(logic [27:0] number);
    if (!pages.exists(number)) begin
      pages[number] = page_from_media(number);
    end
    return pages[number];
  endfunction

  function automatic line_state line(addr_t addr);
    if (!lines.exists(addr)) begin
      page_state owner = page(page_of(addr));
      line_state state = new;
      int l = line_in_page(addr);
      line_t value = '0;
      case (owner.kind[l])
        KIND_PATTERN: value = repeat_line(dictionary[owner.dict_index]);
        KIND_REAL: begin
          addr_t key = chunk_line_address(owner.chunk, 6'(l));
          if (media_memory.exists(key)) begin
            value = media_memory[key];
          end
        end
        default: value = '0;
      endcase
      state.history.push_back(value);
      state.committed = 0;
      state.unacked = 0;
      lines[addr] = state;
    end
    return lines[addr];
  endfunction

  // after a core reset the unit knows only what media holds
  function automatic void core_reset();
    logic [27:0] number;
    logic [23:0] chunk;
    logic [5:0] unused_line;
    pages.delete();
    lines.delete();
    reads.delete();
    writes.delete();
    commits.delete();
    pushed.delete();
    claimed_count = 0;
    chunk_owner.delete();
    chunk_claimed.delete();
    for (int i = 0; i < dictionary_size; i++) begin
      dictionary[i] = '0;
    end
    foreach (media_memory[key]) begin
      if (in_vector_table(key, number) && media_memory[key][152]) begin
        chunk = media_memory[key][151:128];
        if (chunk_owner.exists(chunk) && chunk_owner[chunk] != number) begin
          fail($sformatf("media vectors of pages %h and %h both own chunk %h", chunk_owner[chunk], number, chunk));
        end
        chunk_owner[chunk] = number;
      end
    end
  endfunction

  function automatic bit busy(page_state state, int l);
    return cycle < state.busy_until[l];
  endfunction

  function automatic void set_kind(page_state state, int l, kind_e kind);
    kind_e old = state.kind[l];
    if (old == KIND_PATTERN) state.pattern_lines--;
    if (old == KIND_EITHER) state.either_lines--;
    if (kind == KIND_PATTERN) state.pattern_lines++;
    if (kind == KIND_EITHER) state.either_lines++;
    state.kind[l] = kind;
  endfunction

  function automatic void mark_settled_when_idle(page_state state);
    if (state.uncertain && state.pattern_lines == 0 && state.either_lines == 0) begin
      for (int l = 0; l < page_lines; l++) begin
        if (busy(state, l) || cycle < state.pattern_until[l]) begin
          return;
        end
      end
      state.uncertain = 1'b0;
    end
  endfunction

  // pattern or real, for a repeat write whose dictionary entry matches
  function automatic kind_e repeat_outcome(page_state state, int target, logic [7:0] index);
    bit certain_block = 1'b0;
    bit possible_block = 1'b0;
    bit index_steady = state.pattern_lines > 0 && state.dict_index == index
                       && cycle >= state.index_since + SETTLE_CYCLES;
    if (state.uncertain) begin
      return KIND_EITHER;
    end
    for (int l = 0; l < page_lines; l++) begin
      bit recent_pattern = cycle < state.pattern_until[l];
      if (l == target) begin
        if (state.kind[l] == KIND_PATTERN && state.dict_index != index) begin
          possible_block = 1'b1;
        end
      end else begin
        if (state.kind[l] == KIND_PATTERN && state.dict_index != index) begin
          if (busy(state, l)) begin
            possible_block = 1'b1;
          end else begin
            certain_block = 1'b1;
          end
        end
        if (recent_pattern && !index_steady) begin
          possible_block = 1'b1;
        end
      end
    end
    if (certain_block) begin
      return KIND_REAL;
    end
    if (possible_block) begin
      return KIND_EITHER;
    end
    return KIND_PATTERN;
  endfunction

  // host writes

  function automatic void write_accept(logic [11:0] tag, addr_t addr, line_t data);
    page_state state = page(page_of(addr));
    line_state target = line(addr);
    int l = line_in_page(addr);
    kind_e kind;
    kind_e old_kind = state.kind[l];
    bit outstanding = target.expected.size() > 0 || target.unacked > 0;
    bit lingering = cycle < state.busy_until[l];
    bit pattern_involved;
    write_t record;
    media_write_t expected;
    if (writes.exists(tag)) begin
      fail($sformatf("write tag %h accepted while still outstanding", tag));
    end
    if (data == '0) begin
      kind = inverted_rule() ? KIND_REAL : KIND_ZERO;
    end else if (is_repeat(data)) begin
      logic [7:0] index = value_hash(data[63:0]);
      if (dictionary[index] != data[63:0]) begin
        kind = KIND_REAL;
      end else if (outstanding || lingering) begin
        // decided at its replay, after writes to other lines accepted later
        kind = KIND_EITHER;
      end else begin
        kind = repeat_outcome(state, l, index);
      end
      if (kind == KIND_PATTERN && state.pattern_lines == 0) begin
        state.dict_index = index;
        state.index_since = cycle;
      end
      if (kind == KIND_EITHER) begin
        state.uncertain = 1'b1;
      end
    end else begin
      kind = KIND_REAL;
    end
    // a real write changes the planes at its acknowledge, and a write behind
    // an outstanding one on its line waits for it: until then the slice may
    // still see the line as it was
    pattern_involved = old_kind == KIND_PATTERN || old_kind == KIND_EITHER
                       || kind == KIND_PATTERN || kind == KIND_EITHER;
    if (outstanding || kind == KIND_REAL || kind == KIND_EITHER) begin
      state.busy_until[l] = FOREVER;
      if (pattern_involved) begin
        state.pattern_until[l] = FOREVER;
      end
    end else if (lingering) begin
      if (state.busy_until[l] < cycle + SETTLE_CYCLES) begin
        state.busy_until[l] = cycle + SETTLE_CYCLES;
      end
      if (pattern_involved && state.pattern_until[l] < cycle + SETTLE_CYCLES) begin
        state.pattern_until[l] = cycle + SETTLE_CYCLES;
      end
    end
    set_kind(state, l, kind);
    state.last_write = cycle;
    state.open_writes++;
    if (kind == KIND_REAL || kind == KIND_EITHER) begin
      expected.data = data;
      expected.optional = kind == KIND_EITHER;
      target.expected.push_back(expected);
      if (kind == KIND_REAL) begin
        state.needs_chunk = 1'b1;
      end
    end
    target.history.push_back(data);
    record.addr = addr;
    record.seq = target.history.size() - 1;
    writes[tag] = record;
    trace(page_of(addr), $sformatf("write tag %h line %0d %s data %h", tag, l, kind.name(), data[63:0]));
    mark_settled_when_idle(state);
  endfunction

  function automatic void write_complete(logic [11:0] tag);
    line_state target;
    if (!writes.exists(tag)) begin
      fail($sformatf("completion with tag %h, which no outstanding write has", tag));
      return;
    end
    target = line(writes[tag].addr);
    trace(page_of(writes[tag].addr), $sformatf("completion tag %h", tag));
    page(page_of(writes[tag].addr)).open_writes--;
    if (writes[tag].seq > target.committed) begin
      target.committed = writes[tag].seq;
    end
    writes.delete(tag);
  endfunction

  // host reads

  function automatic void read_accept(logic [11:0] tag, addr_t addr);
    read_t record;
    if (reads.exists(tag)) begin
      fail($sformatf("read tag %h accepted while still outstanding", tag));
    end
    record.addr = addr;
    record.low = line(addr).committed;
    record.accepted = cycle;
    reads[tag] = record;
    trace(page_of(addr), $sformatf("read tag %h line %0d", tag, line_in_page(addr)));
  endfunction

  function automatic int read_response(logic [11:0] tag, line_t data);
    line_state target;
    int latency;
    if (!reads.exists(tag)) begin
      fail($sformatf("read response with tag %h, which no outstanding read has", tag));
      return 0;
    end
    target = line(reads[tag].addr);
    latency = int'(cycle - reads[tag].accepted);
    for (int i = reads[tag].low; i < target.history.size(); i++) begin
      if (target.history[i] == data) begin
        reads.delete(tag);
        return latency;
      end
    end
    fail($sformatf("read of line %h (tag %h) returned %h..%h, expected %h..%h (%0d writes allowed)",
                   reads[tag].addr, tag, data[511:448], data[63:0],
                   target.history[target.history.size() - 1][511:448],
                   target.history[target.history.size() - 1][63:0],
                   target.history.size() - reads[tag].low));
    reads.delete(tag);
    return latency;
  endfunction

  function automatic bit read_outstanding(logic [11:0] tag, output addr_t addr);
    if (!reads.exists(tag)) begin
      return 1'b0;
    end
    addr = reads[tag].addr;
    return 1'b1;
  endfunction

  // dictionary

  function automatic void dictionary_load(logic [7:0] index, value_t value);
    commit_t commit;
    value_t old = dictionary[index];
    dictionary[index] = value;
    if (old == value) begin
      return;
    end
    foreach (pages[number]) begin
      page_state state = pages[number];
      if ((state.pattern_lines > 0 || state.either_lines > 0) && state.dict_index == index) begin
        for (int l = 0; l < page_lines; l++) begin
          if (state.kind[l] == KIND_PATTERN || state.kind[l] == KIND_EITHER) begin
            line_state target = line({number, 6'(l)});
            target.history.push_back(repeat_line(value));
            if (state.kind[l] == KIND_PATTERN && !state.uncertain) begin
              commit.addr = {number, 6'(l)};
              commit.seq = target.history.size() - 1;
              commit.due = cycle + DICT_LOAD_CYCLES;
              commits.push_back(commit);
            end
          end
        end
      end
    end
  endfunction

  function automatic void tick();
    while (commits.size() > 0 && commits[0].due <= cycle) begin
      line_state target = line(commits[0].addr);
      if (commits[0].seq > target.committed) begin
        target.committed = commits[0].seq;
      end
      void'(commits.pop_front());
    end
  endfunction

  // chunks

  function automatic void chunk_pushed(logic [23:0] chunk);
    pushed.push_back(chunk);
  endfunction

  function automatic bit was_pushed(logic [23:0] chunk);
    foreach (pushed[i]) begin
      if (pushed[i] == chunk) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void claim_chunk(logic [27:0] number, logic [23:0] chunk);
    page_state state = page(number);
    if (state.chunk_valid) begin
      if (state.chunk != chunk) begin
        fail($sformatf("page %h owns chunk %h but media shows chunk %h", number, state.chunk, chunk));
      end
      return;
    end
    if (chunk_owner.exists(chunk)) begin
      fail($sformatf("chunk %h given to page %h is owned by page %h", chunk, number, chunk_owner[chunk]));
      return;
    end
    if (!was_pushed(chunk)) begin
      fail($sformatf("chunk %h given to page %h was never pushed", chunk, number));
    end
    chunk_owner[chunk] = number;
    chunk_claimed[chunk] = 1'b1;
    claimed_count++;
    state.chunk_valid = 1'b1;
    state.chunk = chunk;
  endfunction

  // media

  function automatic void media_line_write(logic [23:0] chunk, logic [5:0] l, line_t data);
    logic [27:0] number;
    bit found = 1'b0;
    line_state target;
    if (chunk_owner.exists(chunk)) begin
      number = chunk_owner[chunk];
      found = 1'b1;
    end else begin
      // a new chunk: the page is the one with this data waiting for media
      foreach (pages[candidate]) begin
        if (!found && !pages[candidate].chunk_valid && lines.exists({candidate, l})) begin
          line_state waiting = lines[{candidate, l}];
          foreach (waiting.expected[i]) begin
            if (waiting.expected[i].data == data) begin
              found = 1'b1;
            end
          end
          if (found) begin
            number = candidate;
          end
        end
      end
      if (!found) begin
        fail($sformatf("media write to chunk %h line %0d matches no host write", chunk, l));
        return;
      end
      claim_chunk(number, chunk);
    end
    target = line({number, l});
    trace(number, $sformatf("media line write line %0d chunk %h data %h", l, chunk, data[63:0]));
    while (target.expected.size() > 0) begin
      media_write_t head = target.expected.pop_front();
      if (head.data == data) begin
        target.unacked++;
        pages[number].busy_until[l] = FOREVER;
        return;
      end
      if (!head.optional) begin
        fail($sformatf("media write to page %h line %0d carries %h, but the next real write holds %h",
                       number, l, data[63:0], head.data[63:0]));
        return;
      end
    end
    fail($sformatf("media write to page %h line %0d carries %h, which no waiting host write holds",
                   number, l, data[63:0]));
  endfunction

  function automatic void media_line_acknowledged(logic [23:0] chunk, logic [5:0] l);
    logic [27:0] number;
    page_state state;
    line_state target;
    if (!chunk_owner.exists(chunk)) begin
      return;
    end
    number = chunk_owner[chunk];
    state = page(number);
    target = line({number, l});
    trace(number, $sformatf("media line acknowledge line %0d", l));
    if (target.unacked > 0) begin
      target.unacked--;
    end
    if (target.unacked == 0 && target.expected.size() == 0) begin
      state.busy_until[l] = cycle + SETTLE_CYCLES;
      if (state.pattern_until[l] == FOREVER) begin
        state.pattern_until[l] = cycle + SETTLE_CYCLES;
      end
    end
  endfunction

  function automatic void media_line_read(addr_t addr, logic [23:0] tag) ;
    addr_t host_addr;
    page_state state;
    logic [23:0] chunk;
    logic [5:0] l;
    void'(in_chunk_area(addr, chunk, l));
    if (!read_outstanding(tag[11:0], host_addr)) begin
      fail($sformatf("media line read %h with tag %h names no outstanding host read", addr, tag));
      return;
    end
    if (tag[23:21] != slice_of(host_addr)) begin
      fail($sformatf("media tag %h names slice %0d for a host read of slice %0d", tag, tag[23:21], slice_of(host_addr)));
    end
    state = page(page_of(host_addr));
    if (l != line_in_page(host_addr)) begin
      fail($sformatf("media read %h for host line %h reads line %0d", addr, host_addr, l));
    end
    if (state.chunk_valid && chunk != state.chunk) begin
      fail($sformatf("media read %h for host line %h uses chunk %h, the page owns %h", addr, host_addr, chunk, state.chunk));
    end
  endfunction

  function automatic void media_vector_write(logic [27:0] number, line_t data);
    trace(number, $sformatf("media vector write %h", data[191:0]));
    if (data[511:162] != '0) begin
      fail($sformatf("vector of page %h written with bits above 161 set: %h", number, data[511:162]));
    end
    for (int l = 0; l < page_lines; l++) begin
      if (data[64 + l] && !data[l]) begin
        fail($sformatf("vector of page %h marks line %0d pattern and zero", number, l));
      end
    end
    if (data[152]) begin
      claim_chunk(number, data[151:128]);
    end
    if (pages.exists(number) && page_quiet(pages[number])) begin
      checked_writebacks++;
      check_page_vector(number, data, "written back");
    end
  endfunction

  function automatic string outstanding_summary();
    string text = "";
    int shown = 0;
    foreach (reads[tag]) begin
      if (shown < 4) begin
        text = {text, $sformatf(" read %h line %h since %0d;", tag, reads[tag].addr, reads[tag].accepted)};
        shown++;
      end
    end
    foreach (writes[tag]) begin
      if (shown < 8) begin
        text = {text, $sformatf(" write %h line %h;", tag, writes[tag].addr)};
        shown++;
      end
    end
    return text;
  endfunction

  // quiescent checks, with no request held anywhere

  function automatic void check_drained();
    foreach (reads[tag]) begin
      fail($sformatf("read tag %h to line %h never answered", tag, reads[tag].addr));
    end
    foreach (writes[tag]) begin
      fail($sformatf("write tag %h to line %h never completed", tag, writes[tag].addr));
    end
    foreach (lines[addr]) begin
      line_state target = lines[addr];
      foreach (target.expected[i]) begin
        if (!target.expected[i].optional) begin
          fail($sformatf("real write to line %h never reached media", addr));
        end
      end
      target.expected.delete();
    end
  endfunction

  // a page that no write has touched for a while has one possible vector
  function automatic bit page_quiet(page_state state);
    // a write is ordered in its slice only when it completes, so a writeback
    // may come before an older accepted write
    if (state.uncertain || state.open_writes > 0 || cycle < state.last_write + SETTLE_CYCLES) begin
      return 1'b0;
    end
    for (int l = 0; l < page_lines; l++) begin
      if (busy(state, l) || cycle < state.pattern_until[l]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void check_page_vector(logic [27:0] number, line_t vector, string when);
    page_state state = pages[number];
    for (int l = 0; l < page_lines; l++) begin
      bit nonzero = state.kind[l] != KIND_ZERO;
      if (vector[l] != nonzero) begin
        fail($sformatf("%s vector of page %h: line %0d nonzero bit %b, expected %b", when, number, l, vector[l], nonzero));
        return;
      end
      if (state.kind[l] == KIND_PATTERN && !state.uncertain && !vector[64 + l]) begin
        fail($sformatf("%s vector of page %h: line %0d should be a pattern line", when, number, l));
        return;
      end
      if (state.kind[l] == KIND_REAL && vector[64 + l]) begin
        fail($sformatf("%s vector of page %h: line %0d should be real", when, number, l));
        return;
      end
    end
    if (state.pattern_lines > 0 && !state.uncertain) begin
      if (!vector[161] || vector[160:153] != state.dict_index) begin
        fail($sformatf("%s vector of page %h: dictionary %b/%h, expected 1/%h", when, number, vector[161], vector[160:153], state.dict_index));
      end
    end
    if (vector[152] != state.chunk_valid || (state.chunk_valid && vector[151:128] != state.chunk)) begin
      fail($sformatf("%s vector of page %h: chunk %b/%h, expected %b/%h", when, number, vector[152], vector[151:128], state.chunk_valid, state.chunk));
    end
    if (state.needs_chunk && !state.chunk_valid) begin
      fail($sformatf("page %h has real lines but no chunk", number));
    end
  endfunction

  // the vector table after a flush: every page as the host has left it
  function automatic void check_vectors();
    foreach (pages[number]) begin
      line_t vector = '0;
      addr_t key = vector_address(number);
      if (media_memory.exists(key)) begin
        vector = media_memory[key];
      end
      check_page_vector(number, vector, "flushed");
    end
  endfunction

  // chunks leave the FIFO in the order they were pushed
  function automatic void check_free_count(int count);
    if (count != pushed.size() - claimed_count) begin
      fail($sformatf("FREE_COUNT is %0d, expected %0d pushed less %0d granted", count, pushed.size(), claimed_count));
    end
    for (int i = 0; i < claimed_count && i < pushed.size(); i++) begin
      if (!chunk_claimed.exists(pushed[i])) begin
        fail($sformatf("chunk %h left the FIFO out of order", pushed[i]));
        return;
      end
    end
  endfunction

  function automatic kind_e kind_of(addr_t addr);
    return page(page_of(addr)).kind[line_in_page(addr)];
  endfunction

  function automatic bit page_has_chunk(logic [27:0] number);
    return page(number).chunk_valid;
  endfunction

endpackage
