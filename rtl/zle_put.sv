module zle_put
  import zle_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic [SET_W-1:0]        held_set,
  output logic [3:0]              held_ways,

  input  logic [SLICE_ADDR_W-1:0] busy_addr,
  output logic                    busy,

  output logic                    free_valid,
  output logic [ENTRY_IDX_W-1:0]  free_index,
  input  logic                    alloc_prepare,
  input  logic                    alloc_valid,
  input  logic                    alloc_has_chunk,
  input  logic                    alloc_wait_chunk,
  input  logic                    alloc_read,
  input  logic                    alloc_repeat,
  input  logic [SLICE_ADDR_W-1:0] alloc_addr,
  input  logic [1:0]              alloc_way,
  input  logic [ENTRY_IDX_W-1:0]  alloc_owner,
  input  logic [CHUNK_W-1:0]      alloc_chunk,
  input  logic [VALUE_W-1:0]      alloc_data,

  input  logic                    ack_done,
  input  logic                    grant_done,
  input  logic [ENTRY_IDX_W-1:0]  done_index,
  input  logic [CHUNK_W-1:0]      grant_chunk,

  input  logic                    flush_start,
  output logic                    flush_wait,

  input  logic                    rsp_read_done,
  input  logic                    rsp_write_ack,
  input  logic                    rsp_grant,
  input  logic [ENTRY_IDX_W-1:0]  rsp_index,
  input  logic [CHUNK_W-1:0]      rsp_chunk,

  output logic                    op_valid,
  output logic                    op_grant,
  output logic [ENTRY_IDX_W-1:0]  op_index,
  output logic [SLICE_ADDR_W-1:0] op_addr,
  output logic [1:0]              op_way,
  output logic [CHUNK_W-1:0]      op_chunk,
  input  logic                    op_take,

  output logic                    req_valid,
  output logic [2:0]              req_kind,
  output logic [29:0]             req_addr,
  output logic [ENTRY_IDX_W-1:0]  req_index,
  output logic [VALUE_W-1:0]      req_data,
  input  logic                    req_take
);

  localparam logic [2:0] S_FREE       = 3'd0;
  localparam logic [2:0] S_CHUNK_REQ  = 3'd1;
  localparam logic [2:0] S_WAIT_CHUNK = 3'd2;
  localparam logic [2:0] S_GRANTED    = 3'd3;
  localparam logic [2:0] S_READY      = 3'd4;
  localparam logic [2:0] S_ISSUED     = 3'd5;
  localparam logic [2:0] S_ACKED      = 3'd6;
  localparam logic [2:0] S_OP         = 3'd7;

  localparam int FIXED_W = 2 + SLICE_ADDR_W + 2 + ENTRY_IDX_W + VALUE_W;

  // chunk requests a slice may have outstanding at the allocator
  localparam int CHUNK_REQUESTS = 4;
  localparam int CHUNK_COUNT_W = $clog2(CHUNK_REQUESTS + 1);

  // lowest set bit, through a prefix OR of log depth
  function automatic logic [SLICE_ENTRIES-1:0] lowest(input logic [SLICE_ENTRIES-1:0] bits);
    logic [SLICE_ENTRIES-1:0] below;
    below = bits << 1;
    for (int step = 1; step < SLICE_ENTRIES; step = step * 2) begin
      below = below | (below << step);
    end
    return bits & ~below;
  endfunction

  // entries above a one-hot pick, the round robin's next upper half
  function automatic logic [SLICE_ENTRIES-1:0] above(input logic [SLICE_ENTRIES-1:0] pick);
    logic [SLICE_ENTRIES-1:0] upper;
    upper = pick << 1;
    for (int step = 1; step < SLICE_ENTRIES; step = step * 2) begin
      upper = upper | (upper << step);
    end
    return upper;
  endfunction

  function automatic logic [ENTRY_IDX_W-1:0] encode(input logic [SLICE_ENTRIES-1:0] onehot);
    logic [ENTRY_IDX_W-1:0] index;
    index = '0;
    for (int i = 0; i < SLICE_ENTRIES; i++) begin
      index = index | (ENTRY_IDX_W'(i) & {ENTRY_IDX_W{onehot[i]}});
    end
    return index;
  endfunction

  logic [2:0]              state_q [SLICE_ENTRIES];
  logic                    read_q  [SLICE_ENTRIES];
  logic                    repeat_q[SLICE_ENTRIES];
  logic [SLICE_ADDR_W-1:0] addr_q  [SLICE_ENTRIES];
  logic [1:0]              way_q   [SLICE_ENTRIES];
  logic [ENTRY_IDX_W-1:0]  owner_q [SLICE_ENTRIES];
  logic [VALUE_W-1:0]      data_q  [SLICE_ENTRIES];
  logic [CHUNK_W-1:0]      chunk_q [SLICE_ENTRIES];

  logic [SLICE_ENTRIES-1:0] live;
  logic [SLICE_ENTRIES-1:0] op_ready;
  logic [SLICE_ENTRIES-1:0] req_ready;
  logic [SLICE_ENTRIES-1:0] req_upper;
  logic [SLICE_ENTRIES-1:0] req_mask_q;
  logic [SLICE_ENTRIES-1:0] req_onehot_q;
  logic [SLICE_ENTRIES-1:0] req_addr_sel_q [2];
  logic [SLICE_ENTRIES-1:0] req_data_sel_q [4];
  logic [SLICE_ENTRIES-1:0] free_onehot;
  logic [SLICE_ENTRIES-1:0] op_onehot;
  logic [CHUNK_COUNT_W-1:0] chunk_out_q;
  logic                     chunk_room;
  logic                     chunk_held;
  logic [SLICE_ENTRIES-1:0] owed_q;
  logic [SLICE_ENTRIES-1:0] owed_d;

  assign chunk_room = chunk_out_q < CHUNK_COUNT_W'(CHUNK_REQUESTS);

  always_comb begin
    for (int i = 0; i < SLICE_ENTRIES; i++) begin
      live[i] = state_q[i] != S_FREE;
      op_ready[i] = (state_q[i] == S_GRANTED) | (state_q[i] == S_ACKED);
      req_ready[i] = (((state_q[i] == S_CHUNK_REQ) & chunk_room) | (state_q[i] == S_READY)) & !(req_valid & req_onehot_q[i]);
    end
  end

  assign req_upper = req_ready & req_mask_q;

  // ways of one set held by live entries
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      held_ways[w] = 1'b0;
      for (int i = 0; i < SLICE_ENTRIES; i++) begin
        held_ways[w] = held_ways[w] | (live[i] & (way_q[i] == 2'(w)) & (addr_q[i][LINE_W +: SET_W] == held_set));
      end
    end
  end

  // line match for racing reads and writes
  always_comb begin
    busy = 1'b0;
    for (int i = 0; i < SLICE_ENTRIES; i++) begin
      busy = busy | (live[i] & (addr_q[i] == busy_addr));
    end
  end

  // lowest free entry
  assign free_onehot = lowest(~live);
  assign free_valid = !(&live);
  assign free_index = encode(free_onehot);

  // internal op candidate: lowest entry granted or acknowledged, chosen a cycle ahead
  // The internal op register takes an op only while empty, so the entry it took last
  // has left the granted or acknowledged state before this choice is used again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_onehot <= '0;
    end else begin
      op_onehot <= lowest(op_ready);
    end
  end

  assign op_valid = |op_onehot;
  assign op_index = encode(op_onehot);

  always_comb begin
    op_grant = 1'b0;
    op_addr = '0;
    op_way = '0;
    op_chunk = '0;
    for (int i = 0; i < SLICE_ENTRIES; i++) begin
      op_grant = op_grant | (op_onehot[i] & (state_q[i] == S_GRANTED));
      op_addr = op_addr | (addr_q[i] & {SLICE_ADDR_W{op_onehot[i]}});
      op_way = op_way | (way_q[i] & {2{op_onehot[i]}});
      op_chunk = op_chunk | (chunk_q[i] & {CHUNK_W{op_onehot[i]}});
    end
  end

  // media request candidate, chosen a cycle ahead by round robin
  // With no other entry ready, an allocation that has its chunk goes into the
  // candidate register at the edge that allocates it.
  logic [SLICE_ENTRIES-1:0] pick;
  logic                     pick_valid;
  logic                     pick_chunk;
  logic                     pick_read;
  logic                     pick_repeat;
  logic                     cand_load;
  logic                     direct;
  logic                     direct_valid;

  assign pick_valid = |req_ready;
  assign pick = (req_upper != '0) ? lowest(req_upper) : lowest(req_ready);

  always_comb begin
    pick_chunk = 1'b0;
    pick_read = 1'b0;
    pick_repeat = 1'b0;
    for (int i = 0; i < SLICE_ENTRIES; i++) begin
      pick_chunk = pick_chunk | (pick[i] & (state_q[i] == S_CHUNK_REQ));
      pick_read = pick_read | (pick[i] & read_q[i]);
      pick_repeat = pick_repeat | (pick[i] & repeat_q[i]);
    end
  end

  assign cand_load = !req_valid | req_take;
  assign direct = !pick_valid & alloc_prepare & free_valid;
  assign direct_valid = alloc_valid & alloc_has_chunk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      req_mask_q <= '1;
    end else if (cand_load) begin
      req_valid <= direct ? direct_valid : pick_valid;
      if (pick_valid) begin
        req_mask_q <= above(pick);
      end
    end
  end

  // The candidate register holds the entry and the request kind. Address and data are
  // read from the entry, whose fields stay as they are while it waits to be sent. The
  // entry is held in seven copies, each of which selects a share of the address and data
  // bits, so that no select drives more than 32 of them.
  always_ff @(posedge clk) begin
    if (cand_load) begin
      if (direct) begin
        req_onehot_q <= free_onehot;
        req_addr_sel_q <= '{default: free_onehot};
        req_data_sel_q <= '{default: free_onehot};
        req_index <= free_index;
        if (alloc_read) begin
          req_kind <= MREQ_LINE_READ;
        end else if (alloc_repeat) begin
          req_kind <= MREQ_LINE_REPEAT;
        end else begin
          req_kind <= MREQ_LINE_WRITE;
        end
      end else begin
        req_onehot_q <= pick;
        req_addr_sel_q <= '{default: pick};
        req_data_sel_q <= '{default: pick};
        req_index <= encode(pick);
        if (pick_chunk) begin
          req_kind <= MREQ_CHUNK;
        end else if (pick_read) begin
          req_kind <= MREQ_LINE_READ;
        end else if (pick_repeat) begin
          req_kind <= MREQ_LINE_REPEAT;
        end else begin
          req_kind <= MREQ_LINE_WRITE;
        end
      end
    end
  end

  always_comb begin
    logic [SLICE_ADDR_W-1:0] addr;
    logic [CHUNK_W-1:0]      chunk;
    addr = '0;
    chunk = '0;
    req_data = '0;
    for (int i = 0; i < SLICE_ENTRIES; i++) begin
      addr = addr | (addr_q[i] & {SLICE_ADDR_W{req_addr_sel_q[0][i]}});
      chunk = chunk | (chunk_q[i] & {CHUNK_W{req_addr_sel_q[1][i]}});
      for (int part = 0; part < 4; part++) begin
        req_data[16*part +: 16] = req_data[16*part +: 16] | (data_q[i][16*part +: 16] & {16{req_data_sel_q[part][i]}});
      end
    end
    if (req_kind == MREQ_CHUNK) begin
      req_addr = 30'(addr[SLICE_ADDR_W-1:LINE_W]);
    end else begin
      req_addr = {chunk, addr[LINE_W-1:0]};
    end
  end

  // a chunk request counts as outstanding from the edge that makes it the candidate
  assign chunk_held = cand_load & !direct & pick_valid & pick_chunk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunk_out_q <= '0;
    end else begin
      chunk_out_q <= chunk_out_q + CHUNK_COUNT_W'(chunk_held) - CHUNK_COUNT_W'(rsp_grant);
    end
  end

  // writes that a flush owes to media
  // A flush marks every live write entry, which holds a write whose completion has been
  // returned, and its sweep waits until they have all retired, so that the vectors it
  // writes back carry them. Entries allocated later are not marked, so the wait ends.
  always_comb begin
    for (int i = 0; i < SLICE_ENTRIES; i++) begin
      owed_d[i] = flush_start ? live[i] & !read_q[i] : owed_q[i] & live[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed_q <= '0;
      flush_wait <= 1'b0;
    end else begin
      owed_q <= owed_d;
      flush_wait <= owed_d != '0;
    end
  end

  // state of a new entry
  // Only the free entry can take it, so the late allocation decision is folded into this
  // one value, which each entry selects by its place as the free entry.
  logic [2:0] alloc_state;

  always_comb begin
    if (!alloc_valid) begin
      alloc_state = S_FREE;
    end else if (alloc_has_chunk) begin
      alloc_state = S_READY;
    end else if (alloc_wait_chunk) begin
      alloc_state = S_WAIT_CHUNK;
    end else begin
      alloc_state = S_CHUNK_REQ;
    end
  end

  // entries
  for (genvar i = 0; i < SLICE_ENTRIES; i++) begin : g_entry
    logic               prepare_here;
    logic               broadcast_here;
    logic               chunk_load;
    logic [FIXED_W-1:0] fixed_d;
    logic [FIXED_W-1:0] fixed_q;
    logic [CHUNK_W-1:0] chunk_d;

    assign prepare_here = alloc_prepare & free_onehot[i];
    assign broadcast_here = grant_done & (state_q[i] == S_WAIT_CHUNK) & (owner_q[i] == done_index);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state_q[i] <= S_FREE;
      end else if (free_onehot[i]) begin
        state_q[i] <= alloc_state;
      end else begin
        case (state_q[i])
          S_CHUNK_REQ: begin
            if (req_take & (req_index == ENTRY_IDX_W'(i))) begin
              state_q[i] <= S_WAIT_CHUNK;
            end
          end
          S_WAIT_CHUNK: begin
            if (rsp_grant & (rsp_index == ENTRY_IDX_W'(i))) begin
              state_q[i] <= S_GRANTED;
            end else if (broadcast_here) begin
              state_q[i] <= S_READY;
            end
          end
          S_GRANTED, S_ACKED: begin
            if (op_take & op_onehot[i]) begin
              state_q[i] <= S_OP;
            end
          end
          S_READY: begin
            if (req_take & (req_index == ENTRY_IDX_W'(i))) begin
              state_q[i] <= S_ISSUED;
            end
          end
          S_ISSUED: begin
            if (rsp_read_done & (rsp_index == ENTRY_IDX_W'(i))) begin
              state_q[i] <= S_FREE;
            end else if (rsp_write_ack & (rsp_index == ENTRY_IDX_W'(i))) begin
              state_q[i] <= S_ACKED;
            end
          end
          S_OP: begin
            if (ack_done & (done_index == ENTRY_IDX_W'(i))) begin
              state_q[i] <= S_FREE;
            end else if (grant_done & (done_index == ENTRY_IDX_W'(i))) begin
              state_q[i] <= S_READY;
            end
          end
          default: begin
          end
        endcase
      end
    end

    // fields fixed at allocation
    // The free entry's fields load whenever the decision stage may allocate, so that
    // only the state waits for the decision. A free entry's fields are never read.
    assign fixed_d = {alloc_read, alloc_repeat, alloc_addr, alloc_way, alloc_owner, alloc_data};

    zle_gated_reg #(
      .WIDTH(FIXED_W)
    ) u_fixed (
      .clk(clk),
      .enable(prepare_here),
      .test_enable(scan_en),
      .d(fixed_d),
      .q(fixed_q)
    );

    assign {read_q[i], repeat_q[i], addr_q[i], way_q[i], owner_q[i], data_q[i]} = fixed_q;

    // chunk pointer: at allocation, from a grant to this entry, or from its owner's grant
    assign chunk_load = prepare_here | (rsp_grant & (rsp_index == ENTRY_IDX_W'(i))) | broadcast_here;

    always_comb begin
      if (prepare_here) begin
        chunk_d = alloc_chunk;
      end else if (broadcast_here) begin
        chunk_d = grant_chunk;
      end else begin
        chunk_d = rsp_chunk;
      end
    end

    zle_gated_reg #(
      .WIDTH(CHUNK_W)
    ) u_chunk (
      .clk(clk),
      .enable(chunk_load),
      .test_enable(scan_en),
      .d(chunk_d),
      .q(chunk_q[i])
    );
  end

endmodule
