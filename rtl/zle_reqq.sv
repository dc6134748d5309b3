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

  // input registers at the pins
  logic                    rd_in_valid_q;
  logic [SLICE_ADDR_W-1:0] rd_in_addr_q;
  logic [HOST_TAG_W-1:0]   rd_in_tag_q;
  logic                    wr_in_valid_q;
  logic [2:0]              wr_in_op_q;
  logic [63:0]             wr_in_payload_q;
  logic                    second_q;
  logic [QIDX_W-1:0]       second_index_q;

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
  logic [WR_CREDITS-1:0]   wr_dep_valid_q;
  logic [QIDX_W-1:0]       wr_dep_q   [WR_CREDITS];
  logic [WR_FIXED_W-1:0]   wr_fixed_q [WR_CREDITS];
  logic [VALUE_W-1:0]      wr_value_q [WR_CREDITS];

  logic [QIDX_W-1:0]       rd_free_index;
  logic [QIDX_W-1:0]       wr_free_index;

  always_comb begin
    rd_free_index = '0;
    for (int i = RD_CREDITS - 1; i >= 0; i--) begin
      if (!rd_valid_q[i]) begin
        rd_free_index = QIDX_W'(i);
      end
    end
  end

  always_comb begin
    wr_free_index = '0;
    for (int i = WR_CREDITS - 1; i >= 0; i--) begin
      if (!wr_valid_q[i]) begin
        wr_free_index = QIDX_W'(i);
      end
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
  logic                    dep_found;
  logic [QIDX_W-1:0]       dep_index;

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
      second_index_q <= wr_free_index;
    end
  end

  // newest write of the same page, which the new write follows
  always_comb begin
    dep_found = 1'b0;
    dep_index = '0;
    for (int i = 0; i < WR_CREDITS; i++) begin
      if (wr_valid_q[i] & wr_tail_q[i] & (wr_fixed_q[i][SLICE_ADDR_W-1:LINE_W] == new_page)) begin
        dep_found = 1'b1;
        dep_index = QIDX_W'(i);
      end
    end
  end

  // replay register selection, reads and writes in turn
  logic [RD_CREDITS-1:0] rd_eligible;
  logic [WR_CREDITS-1:0] wr_eligible;
  logic [RD_CREDITS-1:0] rd_upper;
  logic [WR_CREDITS-1:0] wr_upper;
  logic [QIDX_W-1:0]     rd_ptr_q;
  logic [QIDX_W-1:0]     wr_ptr_q;
  logic                  turn_write_q;
  logic                  rd_pick_valid;
  logic [QIDX_W-1:0]     rd_pick;
  logic                  wr_pick_valid;
  logic [QIDX_W-1:0]     wr_pick;
  logic                  reload;
  logic                  pick_write;
  logic                  pick_valid;
  logic [QIDX_W-1:0]     pick_index;

  always_comb begin
    for (int i = 0; i < RD_CREDITS; i++) begin
      rd_eligible[i] = rd_valid_q[i] & !rd_issued_q[i];
      rd_upper[i] = rd_eligible[i] & (i >= int'(rd_ptr_q));
    end
    for (int i = 0; i < WR_CREDITS; i++) begin
      wr_eligible[i] = wr_valid_q[i] & wr_complete_q[i] & !wr_issued_q[i] & (!wr_dep_valid_q[i] | wr_issued_q[wr_dep_q[i]]);
      wr_upper[i] = wr_eligible[i] & (i >= int'(wr_ptr_q));
    end
  end

  always_comb begin
    rd_pick_valid = 1'b0;
    rd_pick = '0;
    for (int i = RD_CREDITS - 1; i >= 0; i--) begin
      if (rd_eligible[i]) begin
        rd_pick_valid = 1'b1;
        rd_pick = QIDX_W'(i);
      end
    end
    for (int i = RD_CREDITS - 1; i >= 0; i--) begin
      if (rd_upper[i]) begin
        rd_pick = QIDX_W'(i);
      end
    end
  end

  always_comb begin
    wr_pick_valid = 1'b0;
    wr_pick = '0;
    for (int i = WR_CREDITS - 1; i >= 0; i--) begin
      if (wr_eligible[i]) begin
        wr_pick_valid = 1'b1;
        wr_pick = QIDX_W'(i);
      end
    end
    for (int i = WR_CREDITS - 1; i >= 0; i--) begin
      if (wr_upper[i]) begin
        wr_pick = QIDX_W'(i);
      end
    end
  end

  assign reload = (!q_valid | q_take) & !hold_reload;
  assign pick_write = wr_pick_valid & (turn_write_q | !rd_pick_valid);
  assign pick_valid = rd_pick_valid | wr_pick_valid;
  assign pick_index = pick_write ? wr_pick : rd_pick;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q_valid <= 1'b0;
      turn_write_q <= 1'b0;
      rd_ptr_q <= '0;
      wr_ptr_q <= '0;
    end else if (q_squash) begin
      q_valid <= 1'b0;
    end else if (reload) begin
      q_valid <= pick_valid;
      if (pick_valid) begin
        turn_write_q <= !pick_write;
      end
      if (pick_valid & pick_write) begin
        wr_ptr_q <= (int'(wr_pick) == WR_CREDITS - 1) ? '0 : wr_pick + 1'b1;
      end
      if (pick_valid & !pick_write) begin
        rd_ptr_q <= (int'(rd_pick) == RD_CREDITS - 1) ? '0 : rd_pick + 1'b1;
      end
    end else if (q_take) begin
      q_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reload & pick_valid) begin
      q_write <= pick_write;
      q_index <= pick_index;
      if (pick_write) begin
        {q_op, q_wbuf, q_tag, q_addr} <= wr_fixed_q[wr_pick];
        q_value <= wr_value_q[wr_pick];
      end else begin
        q_op <= WR_ZERO;
        q_wbuf <= '0;
        {q_addr, q_tag} <= rd_fixed_q[rd_pick];
        q_value <= '0;
      end
    end
  end

  // read entries
  for (genvar i = 0; i < RD_CREDITS; i++) begin : g_rd
    logic alloc_here;
    logic pick_here;

    assign alloc_here = rd_in_valid_q & (rd_free_index == QIDX_W'(i));
    assign pick_here = reload & pick_valid & !pick_write & (rd_pick == QIDX_W'(i));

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

    assign alloc_here = first_beat & (wr_free_index == QIDX_W'(i));
    assign value_here = value_beat & (second_index_q == QIDX_W'(i));
    assign pick_here = reload & pick_valid & pick_write & (wr_pick == QIDX_W'(i));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        wr_valid_q[i] <= 1'b0;
        wr_issued_q[i] <= 1'b0;
        wr_complete_q[i] <= 1'b0;
        wr_tail_q[i] <= 1'b0;
        wr_dep_valid_q[i] <= 1'b0;
      end else begin
        if (alloc_here) begin
          wr_valid_q[i] <= 1'b1;
        end else if (wr_done[i]) begin
          wr_valid_q[i] <= 1'b0;
        end

        if (alloc_here) begin
          wr_issued_q[i] <= 1'b0;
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
        end else if (first_beat & vector_write & dep_found & (dep_index == QIDX_W'(i))) begin
          wr_tail_q[i] <= 1'b0;
        end

        // a write follows the newest older write of its page until that one is done
        if (alloc_here) begin
          wr_dep_valid_q[i] <= vector_write & dep_found & !wr_done[dep_index];
        end else if (wr_dep_valid_q[i] & wr_done[wr_dep_q[i]]) begin
          wr_dep_valid_q[i] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (alloc_here) begin
        wr_dep_q[i] <= dep_index;
      end
    end

    zle_gated_reg #(
      .WIDTH(WR_FIXED_W)
    ) u_fixed (
      .clk(clk),
      .enable(alloc_here),
      .test_enable(scan_en),
      .d({wr_in_op_q, wr_in_payload_q[46:0]}),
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
