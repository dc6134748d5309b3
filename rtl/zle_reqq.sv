module zle_reqq
  import zle_pkg::*;
#(
  localparam int QIDX_W = $clog2((RD_CREDITS > WR_CREDITS) ? RD_CREDITS : WR_CREDITS)
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    credit_enable,

  input  logic                    rd_valid,
  input  logic [SLICE_ADDR_W-1:0] rd_addr,
  input  logic [HOST_TAG_W-1:0]   rd_tag,
  output logic                    rd_credit,

  input  logic                    wr_valid,
  input  logic [2:0]              wr_op,
  input  logic [63:0]             wr_payload,
  output logic                    wr_credit,

  output logic                    new_valid,
  output logic [SLICE_ADDR_W-1:0] new_addr,
  output logic [HOST_TAG_W-1:0]   new_tag,
  output logic [QIDX_W-1:0]       new_index,
  input  logic                    new_take,

  output logic                    wnew_valid,
  output logic                    wnew_follows,
  output logic                    wnew_real,
  output logic [SLICE_ADDR_W-1:0] wnew_addr,
  output logic [HOST_TAG_W-1:0]   wnew_tag,
  output logic [WBUF_IDX_W-1:0]   wnew_wbuf,
  output logic [QIDX_W-1:0]       wnew_index,
  input  logic                    wnew_take,

  output logic                    q_valid,
  output logic                    q_write,
  output logic [2:0]              q_op,
  output logic [QIDX_W-1:0]       q_index,
  output logic [SLICE_ADDR_W-1:0] q_addr,
  output logic [HOST_TAG_W-1:0]   q_tag,
  output logic [WBUF_IDX_W-1:0]   q_wbuf,
  output logic [VALUE_W-1:0]      q_value,
  input  logic                    q_take,
  input  logic                    q_squash,
  input  logic                    hold_reload,

  input  logic [RD_CREDITS-1:0]   rd_done,
  input  logic [RD_CREDITS-1:0]   rd_unissue,
  input  logic [WR_CREDITS-1:0]   wr_done,
  input  logic [WR_CREDITS-1:0]   wr_unissue
);

  localparam int RD_FIXED_W = SLICE_ADDR_W + HOST_TAG_W;
  localparam int WR_FIXED_W = 3 + WBUF_IDX_W + HOST_TAG_W + SLICE_ADDR_W;
  localparam int RD_COUNT_W = $clog2(RD_CREDITS + 1);
  localparam int WR_COUNT_W = $clog2(WR_CREDITS + 1);

  // lowest set bit, through a prefix OR of log depth
  function automatic logic [RD_CREDITS-1:0] rd_lowest(input logic [RD_CREDITS-1:0] bits);
    logic [RD_CREDITS-1:0] below;
    below = bits << 1;
    for (int step = 1; step < RD_CREDITS; step = step * 2) begin
      below = below | (below << step);
    end
    return bits & ~below;
  endfunction

  function automatic logic [WR_CREDITS-1:0] wr_lowest(input logic [WR_CREDITS-1:0] bits);
    logic [WR_CREDITS-1:0] below;
    below = bits << 1;
    for (int step = 1; step < WR_CREDITS; step = step * 2) begin
      below = below | (below << step);
    end
    return bits & ~below;
  endfunction

  // entries above a one-hot pick, the round robin's next upper half
  function automatic logic [RD_CREDITS-1:0] rd_above(input logic [RD_CREDITS-1:0] pick);
    logic [RD_CREDITS-1:0] above;
    above = pick << 1;
    for (int step = 1; step < RD_CREDITS; step = step * 2) begin
      above = above | (above << step);
    end
    return above;
  endfunction

  function automatic logic [WR_CREDITS-1:0] wr_above(input logic [WR_CREDITS-1:0] pick);
    logic [WR_CREDITS-1:0] above;
    above = pick << 1;
    for (int step = 1; step < WR_CREDITS; step = step * 2) begin
      above = above | (above << step);
    end
    return above;
  endfunction

  // input registers at the pins
  logic                    rd_in_valid_q;
  logic [SLICE_ADDR_W-1:0] rd_in_addr_q;
  logic [HOST_TAG_W-1:0]   rd_in_tag_q;
  logic                    wr_in_valid_q;
  logic [2:0]              wr_in_op_q;
  logic [63:0]             wr_in_payload_q;
  logic                    second_q;
  logic [WR_CREDITS-1:0]   second_onehot_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_in_valid_q <= 1'b0;
      wr_in_valid_q <= 1'b0;
    end else begin
      rd_in_valid_q <= rd_valid;
      wr_in_valid_q <= wr_valid;
    end
  end

  always_ff @(posedge clk) begin
    rd_in_addr_q <= rd_addr;
    rd_in_tag_q <= rd_tag;
    wr_in_op_q <= wr_op;
    wr_in_payload_q <= wr_payload;
  end

  // entries
  logic [RD_CREDITS-1:0]   rd_valid_q;
  logic [RD_CREDITS-1:0]   rd_issued_q;
  logic [RD_FIXED_W-1:0]   rd_fixed_q [RD_CREDITS];

  logic [WR_CREDITS-1:0]   wr_valid_q;
  logic [WR_CREDITS-1:0]   wr_issued_q;
  logic [WR_CREDITS-1:0]   wr_complete_q;
  logic [WR_CREDITS-1:0]   wr_tail_q;
  logic [WR_CREDITS-1:0]   wr_dep_q   [WR_CREDITS];
  logic [WR_FIXED_W-1:0]   wr_fixed_q [WR_CREDITS];
  logic [VALUE_W-1:0]      wr_value_q [WR_CREDITS];

  logic [RD_CREDITS-1:0]   rd_free;
  logic [WR_CREDITS-1:0]   wr_free;
  logic [QIDX_W-1:0]       rd_free_index;
  logic [QIDX_W-1:0]       wr_free_index;

  assign rd_free = rd_lowest(~rd_valid_q);
  assign wr_free = wr_lowest(~wr_valid_q);

  always_comb begin
    rd_free_index = '0;
    for (int i = 0; i < RD_CREDITS; i++) begin
      rd_free_index = rd_free_index | (QIDX_W'(i) & {QIDX_W{rd_free[i]}});
    end
  end

  always_comb begin
    wr_free_index = '0;
    for (int i = 0; i < WR_CREDITS; i++) begin
      wr_free_index = wr_free_index | (QIDX_W'(i) & {QIDX_W{wr_free[i]}});
    end
  end

  // the input register is also the direct path to the lookup
  assign new_valid = rd_in_valid_q;
  assign new_addr = rd_in_addr_q;
  assign new_tag = rd_in_tag_q;
  assign new_index = rd_free_index;

  // write lane beats
  logic                    first_beat;
  logic                    value_beat;
  logic                    two_beats;
  logic                    vector_write;
  logic [SLICE_PAGE_W-1:0] new_page;
  logic [WR_CREDITS-1:0]   dep_match;
  logic                    dep_found;

  assign value_beat = wr_in_valid_q & second_q;
  assign first_beat = wr_in_valid_q & !second_q;
  assign two_beats = (wr_in_op_q == WR_REPEAT) | (wr_in_op_q == WR_DICT);
  assign vector_write = (wr_in_op_q == WR_ZERO) | (wr_in_op_q == WR_REAL) | (wr_in_op_q == WR_REPEAT);
  assign new_page = wr_in_payload_q[SLICE_ADDR_W-1:LINE_W];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_q <= 1'b0;
    end else if (first_beat) begin
      second_q <= two_beats;
    end else if (value_beat) begin
      second_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (first_beat) begin
      second_onehot_q <= wr_free;
    end
  end

  // newest write of the same page, which the new write follows
  // A page has at most one tail entry, so the match is one-hot or empty.
  always_comb begin
    for (int i = 0; i < WR_CREDITS; i++) begin
      dep_match[i] = wr_valid_q[i] & wr_tail_q[i] & (wr_fixed_q[i][SLICE_ADDR_W-1:LINE_W] == new_page);
    end
  end

  assign dep_found = |dep_match;

  // a one-beat write that follows no queued write of its page may go straight to the lookup
  assign wnew_valid = first_beat & ((wr_in_op_q == WR_ZERO) | (wr_in_op_q == WR_REAL));
  assign wnew_follows = dep_found;
  assign wnew_real = wr_in_op_q == WR_REAL;
  assign wnew_addr = wr_in_payload_q[SLICE_ADDR_W-1:0];
  assign wnew_tag = wr_in_payload_q[SLICE_ADDR_W +: HOST_TAG_W];
  assign wnew_wbuf = wr_in_payload_q[SLICE_ADDR_W + HOST_TAG_W +: WBUF_IDX_W];
  assign wnew_index = wr_free_index;

  // replay register selection, reads and writes in turn, each by round robin
  logic [RD_CREDITS-1:0] rd_eligible;
  logic [WR_CREDITS-1:0] wr_eligible;
  logic [RD_CREDITS-1:0] rd_upper;
  logic [WR_CREDITS-1:0] wr_upper;
  logic [RD_CREDITS-1:0] rd_mask_q;
  logic [WR_CREDITS-1:0] wr_mask_q;
  logic                  turn_write_q;
  logic                  rd_pick_valid;
  logic [RD_CREDITS-1:0] rd_pick;
  logic                  wr_pick_valid;
  logic [WR_CREDITS-1:0] wr_pick;
  logic                  reload;
  logic                  pick_write;
  logic                  pick_valid;
  logic [QIDX_W-1:0]     rd_pick_index;
  logic [QIDX_W-1:0]     wr_pick_index;

  always_comb begin
    for (int i = 0; i < RD_CREDITS; i++) begin
      rd_eligible[i] = rd_valid_q[i] & !rd_issued_q[i];
    end
    for (int i = 0; i < WR_CREDITS; i++) begin
      wr_eligible[i] = wr_valid_q[i] & wr_complete_q[i] & !wr_issued_q[i] & !(|(wr_dep_q[i] & ~wr_issued_q));
    end
  end

  assign rd_upper = rd_eligible & rd_mask_q;
  assign wr_upper = wr_eligible & wr_mask_q;
  assign rd_pick_valid = |rd_eligible;
  assign wr_pick_valid = |wr_eligible;
  assign rd_pick = (rd_upper != '0) ? rd_lowest(rd_upper) : rd_lowest(rd_eligible);
  assign wr_pick = (wr_upper != '0) ? wr_lowest(wr_upper) : wr_lowest(wr_eligible);

  always_comb begin
    rd_pick_index = '0;
    for (int i = 0; i < RD_CREDITS; i++) begin
      rd_pick_index = rd_pick_index | (QIDX_W'(i) & {QIDX_W{rd_pick[i]}});
    end
    wr_pick_index = '0;
    for (int i = 0; i < WR_CREDITS; i++) begin
      wr_pick_index = wr_pick_index | (QIDX_W'(i) & {QIDX_W{wr_pick[i]}});
    end
  end

  assign reload = (!q_valid | q_take) & !hold_reload;
  assign pick_write = wr_pick_valid & (turn_write_q | !rd_pick_valid);
  assign pick_valid = rd_pick_valid | wr_pick_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q_valid <= 1'b0;
      turn_write_q <= 1'b0;
      rd_mask_q <= '1;
      wr_mask_q <= '1;
    end else if (q_squash) begin
      q_valid <= 1'b0;
    end else if (reload) begin
      q_valid <= pick_valid;
      if (pick_valid) begin
        turn_write_q <= !pick_write;
      end
      if (pick_valid & pick_write) begin
        wr_mask_q <= wr_above(wr_pick);
      end
      if (pick_valid & !pick_write) begin
        rd_mask_q <= rd_above(rd_pick);
      end
    end else if (q_take) begin
      q_valid <= 1'b0;
    end
  end

  // The replay register holds the entry, its op and its address, which the issue checks
  // and the SRAMs need at once. Tag, buffer entry and value are read from the entry, whose
  // fields stay as they are while it is issued.
  logic [RD_CREDITS-1:0]   q_rd_onehot;
  logic [WR_CREDITS-1:0]   q_wr_onehot;
  logic [SLICE_ADDR_W-1:0] wr_pick_addr;
  logic [2:0]              wr_pick_op;
  logic [SLICE_ADDR_W-1:0] rd_pick_addr;

  always_comb begin
    wr_pick_addr = '0;
    wr_pick_op = '0;
    for (int i = 0; i < WR_CREDITS; i++) begin
      wr_pick_addr = wr_pick_addr | (wr_fixed_q[i][SLICE_ADDR_W-1:0] & {SLICE_ADDR_W{wr_pick[i]}});
      wr_pick_op = wr_pick_op | (wr_fixed_q[i][WR_FIXED_W-1 -: 3] & {3{wr_pick[i]}});
    end
    rd_pick_addr = '0;
    for (int i = 0; i < RD_CREDITS; i++) begin
      rd_pick_addr = rd_pick_addr | (rd_fixed_q[i][RD_FIXED_W-1 -: SLICE_ADDR_W] & {SLICE_ADDR_W{rd_pick[i]}});
    end
  end

  always_ff @(posedge clk) begin
    if (reload & pick_valid) begin
      q_write <= pick_write;
      if (pick_write) begin
        q_index <= wr_pick_index;
        q_op <= wr_pick_op;
        q_addr <= wr_pick_addr;
        q_wr_onehot <= wr_pick;
        q_rd_onehot <= '0;
      end else begin
        q_index <= rd_pick_index;
        q_op <= WR_ZERO;
        q_addr <= rd_pick_addr;
        q_wr_onehot <= '0;
        q_rd_onehot <= rd_pick;
      end
    end
  end

  always_comb begin
    q_tag = '0;
    q_wbuf = '0;
    q_value = '0;
    for (int i = 0; i < WR_CREDITS; i++) begin
      q_tag = q_tag | (wr_fixed_q[i][SLICE_ADDR_W +: HOST_TAG_W] & {HOST_TAG_W{q_wr_onehot[i]}});
      q_wbuf = q_wbuf | (wr_fixed_q[i][SLICE_ADDR_W + HOST_TAG_W +: WBUF_IDX_W] & {WBUF_IDX_W{q_wr_onehot[i]}});
      q_value = q_value | (wr_value_q[i] & {VALUE_W{q_wr_onehot[i]}});
    end
    for (int i = 0; i < RD_CREDITS; i++) begin
      q_tag = q_tag | (rd_fixed_q[i][HOST_TAG_W-1:0] & {HOST_TAG_W{q_rd_onehot[i]}});
    end
  end

  // read entries
  for (genvar i = 0; i < RD_CREDITS; i++) begin : g_rd
    logic alloc_here;
    logic pick_here;

    assign alloc_here = rd_in_valid_q & rd_free[i];
    assign pick_here = reload & pick_valid & !pick_write & rd_pick[i];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rd_valid_q[i] <= 1'b0;
        rd_issued_q[i] <= 1'b0;
      end else begin
        if (alloc_here) begin
          rd_valid_q[i] <= 1'b1;
        end else if (rd_done[i]) begin
          rd_valid_q[i] <= 1'b0;
        end

        if (alloc_here) begin
          rd_issued_q[i] <= new_take;
        end else if (pick_here) begin
          rd_issued_q[i] <= 1'b1;
        end else if (rd_unissue[i] | (q_squash & !q_write & (q_index == QIDX_W'(i)))) begin
          rd_issued_q[i] <= 1'b0;
        end
      end
    end

    zle_gated_reg #(
      .WIDTH(RD_FIXED_W)
    ) u_fixed (
      .clk(clk),
      .enable(alloc_here),
      .test_enable(scan_en),
      .d({rd_in_addr_q, rd_in_tag_q}),
      .q(rd_fixed_q[i])
    );
  end

  // write entries
  for (genvar i = 0; i < WR_CREDITS; i++) begin : g_wr
    logic alloc_here;
    logic value_here;
    logic pick_here;

    assign alloc_here = first_beat & wr_free[i];
    assign value_here = value_beat & second_onehot_q[i];
    assign pick_here = reload & pick_valid & pick_write & wr_pick[i];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        wr_valid_q[i] <= 1'b0;
        wr_issued_q[i] <= 1'b0;
        wr_complete_q[i] <= 1'b0;
        wr_tail_q[i] <= 1'b0;
        wr_dep_q[i] <= '0;
      end else begin
        if (alloc_here) begin
          wr_valid_q[i] <= 1'b1;
        end else if (wr_done[i]) begin
          wr_valid_q[i] <= 1'b0;
        end

        if (alloc_here) begin
          wr_issued_q[i] <= wnew_take;
        end else if (pick_here) begin
          wr_issued_q[i] <= 1'b1;
        end else if (wr_unissue[i] | (q_squash & q_write & (q_index == QIDX_W'(i)))) begin
          wr_issued_q[i] <= 1'b0;
        end

        if (alloc_here) begin
          wr_complete_q[i] <= !two_beats;
        end else if (value_here) begin
          wr_complete_q[i] <= 1'b1;
        end

        if (alloc_here) begin
          wr_tail_q[i] <= vector_write;
        end else if (first_beat & vector_write & dep_match[i]) begin
          wr_tail_q[i] <= 1'b0;
        end

        // a write follows the newest older write of its page until that one is done
        if (alloc_here) begin
          wr_dep_q[i] <= vector_write ? dep_match & ~wr_done : '0;
        end else begin
          wr_dep_q[i] <= wr_dep_q[i] & ~wr_done;
        end
      end
    end

    zle_gated_reg #(
      .WIDTH(WR_FIXED_W)
    ) u_fixed (
      .clk(clk),
      .enable(alloc_here),
      .test_enable(scan_en),
      .d({wr_in_op_q, wr_in_payload_q[WBUF_IDX_W + HOST_TAG_W + SLICE_ADDR_W - 1:0]}),
      .q(wr_fixed_q[i])
    );

    zle_gated_reg #(
      .WIDTH(VALUE_W)
    ) u_value (
      .clk(clk),
      .enable(value_here),
      .test_enable(scan_en),
      .d(wr_in_payload_q),
      .q(wr_value_q[i])
    );
  end

  // credits: returned as entries free, all of them once the reset sweep ends
  logic [RD_COUNT_W-1:0] rd_owed_q;
  logic [WR_COUNT_W-1:0] wr_owed_q;

  logic                  rd_return;
  logic                  wr_return;

  assign rd_return = credit_enable & (rd_owed_q != '0);
  assign wr_return = credit_enable & (wr_owed_q != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_owed_q <= RD_COUNT_W'(RD_CREDITS);
      wr_owed_q <= WR_COUNT_W'(WR_CREDITS);
      rd_credit <= 1'b0;
      wr_credit <= 1'b0;
    end else begin
      rd_owed_q <= rd_owed_q - RD_COUNT_W'(rd_return) + RD_COUNT_W'(|rd_done);
      wr_owed_q <= wr_owed_q - WR_COUNT_W'(wr_return) + WR_COUNT_W'(|wr_done);
      rd_credit <= rd_return;
      wr_credit <= wr_return;
    end
  end

endmodule
