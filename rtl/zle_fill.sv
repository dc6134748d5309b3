module zle_fill
  import zle_pkg::*;
#(
  localparam int SLOTS = 2,
  localparam int SLOT_W = 1
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  output logic                    mreq_valid,
  output logic [2:0]              mreq_kind,
  output logic [29:0]             mreq_addr,
  output logic [ID_W-1:0]         mreq_id,
  output logic [63:0]             mreq_data,
  input  logic                    mreq_credit,

  input  logic                    mrsp_valid,
  input  logic [2:0]              mrsp_kind,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [ID_W-1:0]         mrsp_id,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [63:0]             mrsp_data,

  output logic                    rsp_read_done,
  output logic                    rsp_write_ack,
  output logic                    rsp_grant,
  output logic [ENTRY_IDX_W-1:0]  rsp_index,
  output logic [CHUNK_W-1:0]      rsp_chunk,

  input  logic                    put_req_valid,
  input  logic [2:0]              put_req_kind,
  input  logic [29:0]             put_req_addr,
  input  logic [ENTRY_IDX_W-1:0]  put_req_index,
  input  logic [VALUE_W-1:0]      put_req_data,
  output logic                    put_req_take,

  input  logic                    put_op_valid,
  input  logic                    put_op_grant,
  input  logic [ENTRY_IDX_W-1:0]  put_op_index,
  input  logic [SLICE_ADDR_W-1:0] put_op_addr,
  input  logic [1:0]              put_op_way,
  input  logic [CHUNK_W-1:0]      put_op_chunk,
  output logic                    put_op_take,

  output logic                    iop_valid,
  output logic                    iop_fill,
  output logic                    iop_ack,
  output logic                    iop_grant,
  output logic [SLICE_ADDR_W-1:0] iop_addr,
  output logic [1:0]              iop_way,
  output logic [ENTRY_IDX_W-1:0]  iop_id,
  output logic [CHUNK_W-1:0]      iop_chunk,
  input  logic                    iop_take,

  input  logic                    fill_alloc,
  input  logic [SLICE_PAGE_W-1:0] fill_page,
  input  logic [1:0]              fill_way,
  input  logic                    fill_done,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [ENTRY_IDX_W-1:0]  fill_slot,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [PLANE_W-1:0]      fill_plane,
  output logic [META_W-1:0]       fill_meta,
  output logic                    fill_free,

  input  logic                    wb_alloc,
  input  logic [SLICE_PAGE_W-1:0] wb_page,
  input  logic [PLANE_W-1:0]      wb_plane,
  input  logic [META_W-1:0]       wb_meta,
  output logic                    wb_ready,
  input  logic [SLICE_PAGE_W-1:0] victim_page,
  output logic                    victim_wb_match,

  input  logic                    flush_start,
  input  logic                    flush_step,
  input  logic                    flush_retry,
  input  logic                    flush_wait,
  output logic                    flush_active
);

  localparam logic [2:0] F_FREE      = 3'd0;
  localparam logic [2:0] F_WAIT_WB   = 3'd1;
  localparam logic [2:0] F_SEND      = 3'd2;
  localparam logic [2:0] F_WAIT_DATA = 3'd3;
  localparam logic [2:0] F_READY     = 3'd4;
  localparam logic [2:0] F_OP        = 3'd5;

  localparam logic [1:0] W_FREE     = 2'd0;
  localparam logic [1:0] W_SEND     = 2'd1;
  localparam logic [1:0] W_WAIT_ACK = 2'd2;

  localparam int CREDIT_W = $clog2(MREQ_CREDITS + 1);

  // media response register at the pins
  logic                   mrsp_valid_q;
  logic [2:0]             mrsp_kind_q;
  logic [ENTRY_IDX_W-1:0] mrsp_id_q;
  logic [63:0]            mrsp_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mrsp_valid_q <= 1'b0;
    end else begin
      mrsp_valid_q <= mrsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    mrsp_kind_q <= mrsp_kind;
    mrsp_id_q <= mrsp_id[ENTRY_IDX_W-1:0];
    mrsp_data_q <= mrsp_data;
  end

  logic vec_beat;
  logic vec_write_ack;
  logic [1:0] beat_q;

  assign rsp_read_done = mrsp_valid_q & (mrsp_kind_q == MRSP_LINE_READ_DONE);
  assign rsp_write_ack = mrsp_valid_q & (mrsp_kind_q == MRSP_LINE_WRITE_ACK);
  assign rsp_grant = mrsp_valid_q & (mrsp_kind_q == MRSP_CHUNK_GRANT);
  assign rsp_index = mrsp_id_q;
  assign rsp_chunk = mrsp_data_q[CHUNK_W-1:0];
  assign vec_beat = mrsp_valid_q & (mrsp_kind_q == MRSP_VEC_BEAT);
  assign vec_write_ack = mrsp_valid_q & (mrsp_kind_q == MRSP_VEC_WRITE_ACK);

  // the three beats of a fill come in consecutive cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_q <= '0;
    end else if (vec_beat) begin
      beat_q <= (beat_q == 2'd2) ? 2'd0 : beat_q + 2'd1;
    end
  end

  // writeback slots and the beat buffer
  logic [1:0]              wb_state_q [SLOTS];
  logic [SLICE_PAGE_W-1:0] wb_page_q  [SLOTS];
  logic [SLOTS-1:0]        wb_free;
  logic                    wb_free_any;
  logic [SLOT_W-1:0]       wb_free_slot;
  logic [SLOTS-1:0]        wb_live;
  logic [SLOTS-1:0]        wb_owed_q;
  logic                    flush_drain_q;
  logic                    wb_busy_q;
  logic [1:0]              wb_beat_q;
  logic [SLOT_W-1:0]       wb_slot_q;
  logic [3*VALUE_W-1:0]    wb_data_q;
  logic [3*VALUE_W-1:0]    wb_data_d;

  always_comb begin
    wb_free_any = 1'b0;
    wb_free_slot = '0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      wb_free[i] = wb_state_q[i] == W_FREE;
      wb_live[i] = !wb_free[i];
      if (wb_free[i]) begin
        wb_free_any = 1'b1;
        wb_free_slot = SLOT_W'(i);
      end
    end
  end

  assign wb_ready = wb_free_any & !wb_busy_q;

  always_comb begin
    victim_wb_match = 1'b0;
    for (int i = 0; i < SLOTS; i++) begin
      victim_wb_match = victim_wb_match | (wb_live[i] & (wb_page_q[i] == victim_page));
    end
  end

  // media vector: the plane word as held, then chunk and dictionary index
  always_comb begin
    wb_data_d = '0;
    wb_data_d[PLANE_W-1:0] = wb_plane;
    wb_data_d[MVEC_CHUNK_LO +: CHUNK_W] = wb_meta[META_CHUNK_LO +: CHUNK_W];
    wb_data_d[MVEC_CHUNK_VALID] = wb_meta[META_CHUNK_VALID];
    wb_data_d[MVEC_DICT_LO +: DICT_IDX_W] = wb_meta[META_DICT_LO +: DICT_IDX_W];
    wb_data_d[MVEC_DICT_VALID] = wb_meta[META_DICT_VALID];
  end

  zle_gated_reg #(
    .WIDTH(3 * VALUE_W)
  ) u_wb_data (
    .clk(clk),
    .enable(wb_alloc),
    .test_enable(scan_en),
    .d(wb_data_d),
    .q(wb_data_q)
  );

  // fill slots
  logic [2:0]              fill_state_q [SLOTS];
  logic [SLICE_PAGE_W-1:0] fill_page_q  [SLOTS];
  logic [1:0]              fill_way_q   [SLOTS];
  logic [SLOT_W-1:0]       fill_wb_q    [SLOTS];
  logic [3*VALUE_W-1:0]    fill_data_q  [SLOTS];
  logic                    fill_free_any;
  logic [SLOT_W-1:0]       fill_free_slot;
  logic                    fill_hold;
  logic [SLOT_W-1:0]       fill_hold_slot;

  always_comb begin
    fill_free_any = 1'b0;
    fill_free_slot = '0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (fill_state_q[i] == F_FREE) begin
        fill_free_any = 1'b1;
        fill_free_slot = SLOT_W'(i);
      end
    end
  end

  assign fill_free = fill_free_any;

  // a fill of a page waits while that page's writeback is outstanding
  always_comb begin
    fill_hold = 1'b0;
    fill_hold_slot = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (wb_live[i] & (wb_page_q[i] == fill_page)) begin
        fill_hold = 1'b1;
        fill_hold_slot = SLOT_W'(i);
      end
    end
  end

  always_comb begin
    fill_plane = fill_data_q[fill_slot[SLOT_W-1:0]][PLANE_W-1:0];
    fill_meta = '0;
    fill_meta[META_VALID] = 1'b1;
    fill_meta[META_CHUNK_VALID] = fill_data_q[fill_slot[SLOT_W-1:0]][MVEC_CHUNK_VALID];
    fill_meta[META_DICT_VALID] = fill_data_q[fill_slot[SLOT_W-1:0]][MVEC_DICT_VALID];
    fill_meta[META_TAG_LO +: VTAG_W] = fill_page_q[fill_slot[SLOT_W-1:0]][SLICE_PAGE_W-1:SET_W];
    fill_meta[META_CHUNK_LO +: CHUNK_W] = fill_data_q[fill_slot[SLOT_W-1:0]][MVEC_CHUNK_LO +: CHUNK_W];
    fill_meta[META_DICT_LO +: DICT_IDX_W] = fill_data_q[fill_slot[SLOT_W-1:0]][MVEC_DICT_LO +: DICT_IDX_W];
  end

  // media request port: writeback beats, then fills, then line and chunk requests
  logic [CREDIT_W-1:0] credit_q;
  logic [CREDIT_W-1:0] credit_d;
  logic                credit_any_q;
  logic                credit_beats_q;
  logic                fill_send_any;
  logic [SLOT_W-1:0]   fill_send_slot;
  logic                wb_send_any;
  logic [SLOT_W-1:0]   wb_send_slot;
  logic                send_wb_next;
  logic                send_wb_first;
  logic                send_fill;
  logic                send_put;
  logic                send_any;

  always_comb begin
    fill_send_any = 1'b0;
    fill_send_slot = '0;
    wb_send_any = 1'b0;
    wb_send_slot = '0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (fill_state_q[i] == F_SEND) begin
        fill_send_any = 1'b1;
        fill_send_slot = SLOT_W'(i);
      end
      if (wb_state_q[i] == W_SEND) begin
        wb_send_any = 1'b1;
        wb_send_slot = SLOT_W'(i);
      end
    end
  end

  // A writeback starts only with credit for all three beats, which go back to back. While
  // one waits to start, fills and the table's requests wait too, so that the credits that
  // come back gather for it.
  assign send_wb_next = wb_beat_q != 2'd0;
  assign send_wb_first = !send_wb_next & wb_send_any & credit_beats_q;
  assign send_fill = !send_wb_next & !wb_send_any & fill_send_any & credit_any_q;
  assign send_put = !send_wb_next & !wb_send_any & !fill_send_any & put_req_valid & credit_any_q;
  assign send_any = send_wb_next | send_wb_first | send_fill | send_put;
  assign put_req_take = send_put;
  assign credit_d = credit_q + CREDIT_W'(mreq_credit) - CREDIT_W'(send_any);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= '0;
      credit_any_q <= 1'b0;
      credit_beats_q <= 1'b0;
      mreq_valid <= 1'b0;
      wb_beat_q <= '0;
    end else begin
      credit_q <= credit_d;
      credit_any_q <= credit_d != '0;
      credit_beats_q <= credit_d >= CREDIT_W'(VEC_BEATS);
      mreq_valid <= send_any;
      if (send_wb_first) begin
        wb_beat_q <= 2'd1;
      end else if (send_wb_next) begin
        wb_beat_q <= (wb_beat_q == 2'd2) ? 2'd0 : wb_beat_q + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send_wb_first) begin
      wb_slot_q <= wb_send_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (send_wb_next) begin
      mreq_kind <= MREQ_VEC_WRITE;
      mreq_addr <= 30'(wb_page_q[wb_slot_q]);
      mreq_id <= ID_W'(wb_slot_q);
      mreq_data <= (wb_beat_q == 2'd1) ? wb_data_q[2*VALUE_W-1:VALUE_W] : wb_data_q[3*VALUE_W-1:2*VALUE_W];
    end else if (send_wb_first) begin
      mreq_kind <= MREQ_VEC_WRITE;
      mreq_addr <= 30'(wb_page_q[wb_send_slot]);
      mreq_id <= ID_W'(wb_send_slot);
      mreq_data <= wb_data_q[VALUE_W-1:0];
    end else if (send_fill) begin
      mreq_kind <= MREQ_VEC_READ;
      mreq_addr <= 30'(fill_page_q[fill_send_slot]);
      mreq_id <= ID_W'(fill_send_slot);
      mreq_data <= '0;
    end else if (send_put) begin
      mreq_kind <= put_req_kind;
      mreq_addr <= put_req_addr;
      mreq_id <= ID_W'(put_req_index);
      mreq_data <= put_req_data;
    end
  end

  // the beat buffer is free again once its last beat has gone
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_busy_q <= 1'b0;
    end else if (wb_alloc) begin
      wb_busy_q <= 1'b1;
    end else if (send_wb_next & (wb_beat_q == 2'd2)) begin
      wb_busy_q <= 1'b0;
    end
  end

  for (genvar i = 0; i < SLOTS; i++) begin : g_wb
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        wb_state_q[i] <= W_FREE;
      end else if (wb_alloc & (wb_free_slot == SLOT_W'(i))) begin
        wb_state_q[i] <= W_SEND;
      end else if (send_wb_first & (wb_send_slot == SLOT_W'(i))) begin
        wb_state_q[i] <= W_WAIT_ACK;
      end else if (vec_write_ack & (mrsp_id_q[SLOT_W-1:0] == SLOT_W'(i))) begin
        wb_state_q[i] <= W_FREE;
      end
    end

    always_ff @(posedge clk) begin
      if (wb_alloc & (wb_free_slot == SLOT_W'(i))) begin
        wb_page_q[i] <= wb_page;
      end
    end

    // A writeback that the flush owes to media: live when the flush starts, or allocated
    // before its sweep has passed the last way. Each leaves the mark at its acknowledge.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        wb_owed_q[i] <= 1'b0;
      end else if (wb_alloc & (wb_free_slot == SLOT_W'(i))) begin
        wb_owed_q[i] <= flush_active & !flush_drain_q;
      end else if (vec_write_ack & (mrsp_id_q[SLOT_W-1:0] == SLOT_W'(i))) begin
        wb_owed_q[i] <= 1'b0;
      end else if (flush_start) begin
        wb_owed_q[i] <= wb_live[i];
      end
    end
  end

  // internal op register: fills, then the table's grants and acknowledges, then the flush sweep
  logic               fill_ready_any;
  logic [SLOT_W-1:0]  fill_ready_slot;
  logic               iop_load;
  logic               take_fill;
  logic               take_put;
  logic               take_flush;
  logic               flush_inflight_q;
  logic [SET_W-1:0]   flush_set_q;
  logic [1:0]         flush_way_q;

  always_comb begin
    fill_ready_any = 1'b0;
    fill_ready_slot = '0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (fill_state_q[i] == F_READY) begin
        fill_ready_any = 1'b1;
        fill_ready_slot = SLOT_W'(i);
      end
    end
  end

  // The register loads only while empty, so that the lookup's issue decision does not
  // reach the table's selection. Internal ops can therefore issue every second cycle.
  assign iop_load = !iop_valid;
  assign take_fill = iop_load & fill_ready_any;
  assign take_put = iop_load & !fill_ready_any & put_op_valid;
  assign take_flush = iop_load & !fill_ready_any & !put_op_valid & flush_active & !flush_inflight_q & !flush_wait & !(flush_drain_q & (wb_owed_q != '0));
  assign put_op_take = take_put;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      iop_valid <= 1'b0;
    end else if (iop_load) begin
      iop_valid <= take_fill | take_put | take_flush;
    end else if (iop_take) begin
      iop_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take_fill) begin
      iop_fill <= 1'b1;
      iop_ack <= 1'b0;
      iop_grant <= 1'b0;
      iop_addr <= {fill_page_q[fill_ready_slot], LINE_W'(0)};
      iop_way <= fill_way_q[fill_ready_slot];
      iop_id <= ENTRY_IDX_W'(fill_ready_slot);
      iop_chunk <= '0;
    end else if (take_put) begin
      iop_fill <= 1'b0;
      iop_ack <= !put_op_grant;
      iop_grant <= put_op_grant;
      iop_addr <= put_op_addr;
      iop_way <= put_op_way;
      iop_id <= put_op_index;
      iop_chunk <= put_op_chunk;
    end else if (take_flush) begin
      iop_fill <= 1'b0;
      iop_ack <= 1'b0;
      iop_grant <= 1'b0;
      iop_addr <= {VTAG_W'(0), flush_set_q, LINE_W'(0)};
      iop_way <= flush_way_q;
      iop_id <= ENTRY_IDX_W'(flush_drain_q);
      iop_chunk <= '0;
    end
  end

  // flush sweep over every way of every set
  // The sweep starts once the table holds no write that the flush owes. After the last
  // way, the done op, marked by id 1, waits until the owed writebacks are acknowledged and
  // then passes the pipeline to answer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_active <= 1'b0;
      flush_drain_q <= 1'b0;
      flush_inflight_q <= 1'b0;
      flush_set_q <= '0;
      flush_way_q <= '0;
    end else begin
      if (flush_start) begin
        flush_active <= 1'b1;
        flush_drain_q <= 1'b0;
        flush_set_q <= '0;
        flush_way_q <= '0;
      end else if (flush_step & flush_drain_q) begin
        flush_active <= 1'b0;
        flush_drain_q <= 1'b0;
      end else if (flush_step) begin
        {flush_set_q, flush_way_q} <= {flush_set_q, flush_way_q} + 1'b1;
        if ((&flush_set_q) & (&flush_way_q)) begin
          flush_drain_q <= 1'b1;
        end
      end

      if (take_flush) begin
        flush_inflight_q <= 1'b1;
      end else if (flush_step | flush_retry) begin
        flush_inflight_q <= 1'b0;
      end
    end
  end

  for (genvar i = 0; i < SLOTS; i++) begin : g_fill
    logic alloc_here;

    assign alloc_here = fill_alloc & (fill_free_slot == SLOT_W'(i));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fill_state_q[i] <= F_FREE;
      end else if (alloc_here) begin
        fill_state_q[i] <= fill_hold ? F_WAIT_WB : F_SEND;
      end else begin
        case (fill_state_q[i])
          F_WAIT_WB: begin
            if (!wb_live[fill_wb_q[i]]) begin
              fill_state_q[i] <= F_SEND;
            end
          end
          F_SEND: begin
            if (send_fill & (fill_send_slot == SLOT_W'(i))) begin
              fill_state_q[i] <= F_WAIT_DATA;
            end
          end
          F_WAIT_DATA: begin
            if (vec_beat & (beat_q == 2'd2) & (mrsp_id_q[SLOT_W-1:0] == SLOT_W'(i))) begin
              fill_state_q[i] <= F_READY;
            end
          end
          F_READY: begin
            if (take_fill & (fill_ready_slot == SLOT_W'(i))) begin
              fill_state_q[i] <= F_OP;
            end
          end
          F_OP: begin
            if (fill_done & (fill_slot[SLOT_W-1:0] == SLOT_W'(i))) begin
              fill_state_q[i] <= F_FREE;
            end
          end
          default: begin
          end
        endcase
      end
    end

    always_ff @(posedge clk) begin
      if (alloc_here) begin
        fill_page_q[i] <= fill_page;
        fill_way_q[i] <= fill_way;
        fill_wb_q[i] <= fill_hold_slot;
      end
    end

    for (genvar beat = 0; beat < VEC_BEATS; beat++) begin : g_beat
      zle_gated_reg #(
        .WIDTH(VALUE_W)
      ) u_data (
        .clk(clk),
        .enable(vec_beat & (beat_q == 2'(beat)) & (mrsp_id_q[SLOT_W-1:0] == SLOT_W'(i))),
        .test_enable(scan_en),
        .d(mrsp_data_q),
        .q(fill_data_q[i][VALUE_W*beat +: VALUE_W])
      );
    end
  end

endmodule
