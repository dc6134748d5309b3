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
  logic [ENTRY_IDX_W-1:0]   req_ptr_q;
  logic [CHUNK_COUNT_W-1:0] chunk_out_q;
  logic                     cand_chunk_q;
  logic                     chunk_room;
  logic                     chunk_sent;

  assign chunk_room = (chunk_out_q + CHUNK_COUNT_W'(req_valid & cand_chunk_q)) < CHUNK_COUNT_W'(CHUNK_REQUESTS);

  always_comb begin
    for (int i = 0; i < SLICE_ENTRIES; i++) begin
      live[i] = state_q[i] != S_FREE;
      op_ready[i] = (state_q[i] == S_GRANTED) | (state_q[i] == S_ACKED);
      req_ready[i] = (((state_q[i] == S_CHUNK_REQ) & chunk_room) | (state_q[i] == S_READY)) & !(req_valid & (req_index == ENTRY_IDX_W'(i)));
      req_upper[i] = req_ready[i] & (i >= int'(req_ptr_q));
    end
  end

  // ways of one set held by live entries
  always_comb begin
    held_ways = '0;
    for (int i = 0; i < SLICE_ENTRIES; i++) begin
      if (live[i] & (addr_q[i][LINE_W +: SET_W] == held_set)) begin
        held_ways[way_q[i]] = 1'b1;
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
  always_comb begin
    free_valid = 1'b0;
    free_index = '0;
    for (int i = SLICE_ENTRIES - 1; i >= 0; i--) begin
      if (!live[i]) begin
        free_valid = 1'b1;
        free_index = ENTRY_IDX_W'(i);
      end
    end
  end

  // internal op candidate: lowest entry granted or acknowledged
  always_comb begin
    op_valid = 1'b0;
    op_index = '0;
    for (int i = SLICE_ENTRIES - 1; i >= 0; i--) begin
      if (op_ready[i]) begin
        op_valid = 1'b1;
        op_index = ENTRY_IDX_W'(i);
      end
    end
  end

  assign op_grant = state_q[op_index] == S_GRANTED;
  assign op_addr = addr_q[op_index];
  assign op_way = way_q[op_index];
  assign op_chunk = chunk_q[op_index];

  // media request candidate, chosen a cycle ahead by round robin from the pointer
  logic                    pick_valid;
  logic [ENTRY_IDX_W-1:0]  pick;
  logic                    cand_load;

  always_comb begin
    pick_valid = 1'b0;
    pick = '0;
    for (int i = SLICE_ENTRIES - 1; i >= 0; i--) begin
      if (req_ready[i]) begin
        pick_valid = 1'b1;
        pick = ENTRY_IDX_W'(i);
      end
    end
    for (int i = SLICE_ENTRIES - 1; i >= 0; i--) begin
      if (req_upper[i]) begin
        pick = ENTRY_IDX_W'(i);
      end
    end
  end

  assign cand_load = !req_valid | req_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      req_ptr_q <= '0;
    end else if (cand_load) begin
      req_valid <= pick_valid;
      if (pick_valid) begin
        req_ptr_q <= (int'(pick) == SLICE_ENTRIES - 1) ? '0 : pick + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cand_load) begin
      req_index <= pick;
      req_data <= data_q[pick];
      cand_chunk_q <= state_q[pick] == S_CHUNK_REQ;
      if (state_q[pick] == S_CHUNK_REQ) begin
        req_kind <= MREQ_CHUNK;
        req_addr <= 30'(addr_q[pick][SLICE_ADDR_W-1:LINE_W]);
      end else begin
        req_addr <= {chunk_q[pick], addr_q[pick][LINE_W-1:0]};
        if (read_q[pick]) begin
          req_kind <= MREQ_LINE_READ;
        end else if (repeat_q[pick]) begin
          req_kind <= MREQ_LINE_REPEAT;
        end else begin
          req_kind <= MREQ_LINE_WRITE;
        end
      end
    end
  end

  // a chunk request held as the candidate counts as outstanding
  assign chunk_sent = req_take & cand_chunk_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunk_out_q <= '0;
    end else begin
      chunk_out_q <= chunk_out_q + CHUNK_COUNT_W'(chunk_sent) - CHUNK_COUNT_W'(rsp_grant);
    end
  end

  // entries
  for (genvar i = 0; i < SLICE_ENTRIES; i++) begin : g_entry
    logic               alloc_here;
    logic               prepare_here;
    logic               broadcast_here;
    logic               chunk_load;
    logic [FIXED_W-1:0] fixed_d;
    logic [FIXED_W-1:0] fixed_q;
    logic [CHUNK_W-1:0] chunk_d;

    assign alloc_here = alloc_valid & (free_index == ENTRY_IDX_W'(i));
    assign prepare_here = alloc_prepare & free_valid & (free_index == ENTRY_IDX_W'(i));
    assign broadcast_here = grant_done & (state_q[i] == S_WAIT_CHUNK) & (owner_q[i] == done_index);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state_q[i] <= S_FREE;
      end else if (alloc_here) begin
        if (alloc_has_chunk) begin
          state_q[i] <= S_READY;
        end else if (alloc_wait_chunk) begin
          state_q[i] <= S_WAIT_CHUNK;
        end else begin
          state_q[i] <= S_CHUNK_REQ;
        end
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
            if (op_take & (op_index == ENTRY_IDX_W'(i))) begin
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
