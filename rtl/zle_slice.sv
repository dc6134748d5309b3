module zle_slice
  import zle_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS_SLICE-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS_SLICE-1:0] scan_out,

  input  logic                         rd_valid,
  input  logic [SLICE_ADDR_W-1:0]      rd_addr,
  input  logic [HOST_TAG_W-1:0]        rd_tag,
  output logic                         rd_credit,

  input  logic                         wr_valid,
  input  logic [2:0]                   wr_op,
  input  logic [VALUE_W-1:0]           wr_payload,
  output logic                         wr_credit,

  output logic                         rsp_valid,
  output logic [1:0]                   rsp_kind,
  output logic [HOST_TAG_W-1:0]        rsp_tag,
  output logic [VALUE_W-1:0]           rsp_value,
  input  logic                         rsp_credit,

  output logic                         mreq_valid,
  output logic [2:0]                   mreq_kind,
  output logic [CHUNK_W+LINE_W-1:0]    mreq_addr,
  output logic [ID_W-1:0]              mreq_id,
  output logic [VALUE_W-1:0]           mreq_data,
  input  logic                         mreq_credit,

  input  logic                         mrsp_valid,
  input  logic [2:0]                   mrsp_kind,
  input  logic [ID_W-1:0]              mrsp_id,
  input  logic [VALUE_W-1:0]           mrsp_data
);

  localparam int QIDX_W = $clog2((RD_CREDITS > WR_CREDITS) ? RD_CREDITS : WR_CREDITS);

  // chains are stitched after synthesis
  assign scan_out = '0;

  // the reset is registered at the pin corner, so that its tree across the slice has a whole cycle
  logic reset_n_q;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  logic                    sweep_busy;

  logic                    new_valid;
  logic [SLICE_ADDR_W-1:0] new_addr;
  logic [HOST_TAG_W-1:0]   new_tag;
  logic [QIDX_W-1:0]       new_index;
  logic                    new_take;
  logic                    wnew_valid;
  logic                    wnew_follows;
  logic                    wnew_real;
  logic [SLICE_ADDR_W-1:0] wnew_addr;
  logic [HOST_TAG_W-1:0]   wnew_tag;
  logic [WBUF_IDX_W-1:0]   wnew_wbuf;
  logic [QIDX_W-1:0]       wnew_index;
  logic                    wnew_take;

  logic                    q_valid;
  logic                    q_write;
  logic [2:0]              q_op;
  logic [QIDX_W-1:0]       q_index;
  logic [SLICE_ADDR_W-1:0] q_addr;
  logic [HOST_TAG_W-1:0]   q_tag;
  logic [WBUF_IDX_W-1:0]   q_wbuf;
  logic [VALUE_W-1:0]      q_value;
  logic                    q_take;
  logic                    q_squash;
  logic                    hold_reload;

  logic [RD_CREDITS-1:0]   rd_done;
  logic [RD_CREDITS-1:0]   rd_unissue;
  logic [WR_CREDITS-1:0]   wr_done;
  logic [WR_CREDITS-1:0]   wr_unissue;

  logic                    iop_valid;
  logic                    iop_fill;
  logic                    iop_ack;
  logic                    iop_grant;
  logic [SLICE_ADDR_W-1:0] iop_addr;
  logic [1:0]              iop_way;
  logic [ENTRY_IDX_W-1:0]  iop_id;
  logic [CHUNK_W-1:0]      iop_chunk;
  logic                    iop_take;

  logic [SET_W-1:0]        held_set;
  logic [3:0]              held_ways;
  logic [SLICE_ADDR_W-1:0] busy_addr;
  logic                    busy;
  logic                    put_free_valid;
  logic [ENTRY_IDX_W-1:0]  put_free_index;
  logic                    alloc_prepare;
  logic                    alloc_valid;
  logic                    alloc_has_chunk;
  logic                    alloc_wait_chunk;
  logic                    alloc_read;
  logic                    alloc_repeat;
  logic [SLICE_ADDR_W-1:0] alloc_addr;
  logic [1:0]              alloc_way;
  logic [ENTRY_IDX_W-1:0]  alloc_owner;
  logic [CHUNK_W-1:0]      alloc_chunk;
  logic [VALUE_W-1:0]      alloc_data;
  logic                    ack_done;
  logic                    grant_done;
  logic [ENTRY_IDX_W-1:0]  done_index;
  logic [CHUNK_W-1:0]      grant_chunk;

  logic                    rsp_read_done;
  logic                    rsp_write_ack;
  logic                    rsp_grant;
  logic [ENTRY_IDX_W-1:0]  rsp_index;
  logic [CHUNK_W-1:0]      rsp_chunk;

  logic                    put_op_valid;
  logic                    put_op_grant;
  logic [ENTRY_IDX_W-1:0]  put_op_index;
  logic [SLICE_ADDR_W-1:0] put_op_addr;
  logic [1:0]              put_op_way;
  logic [CHUNK_W-1:0]      put_op_chunk;
  logic                    put_op_take;

  logic                    put_req_valid;
  logic [2:0]              put_req_kind;
  logic [29:0]             put_req_addr;
  logic [ENTRY_IDX_W-1:0]  put_req_index;
  logic [VALUE_W-1:0]      put_req_data;
  logic                    put_req_take;

  logic                    fill_free;
  logic                    wb_ready;
  logic [SLICE_PAGE_W-1:0] victim_page;
  logic                    victim_wb_match;
  logic                    fill_alloc;
  logic [SLICE_PAGE_W-1:0] fill_page;
  logic [1:0]              fill_way;
  logic                    wb_alloc;
  logic [SLICE_PAGE_W-1:0] wb_page;
  logic [PLANE_W-1:0]      wb_plane;
  logic [META_W-1:0]       wb_meta;
  logic                    fill_done;
  logic [ENTRY_IDX_W-1:0]  fill_slot;
  logic [PLANE_W-1:0]      fill_plane;
  logic [META_W-1:0]       fill_meta;
  logic                    flush_start;
  logic                    flush_step;
  logic                    flush_retry;
  logic                    flush_wait;
  logic                    flush_active;

  logic                    dict_clear_valid;
  logic [DICT_IDX_W-1:0]   dict_clear_index;
  logic                    dict_load_valid;
  logic [DICT_IDX_W-1:0]   dict_load_index;
  logic [VALUE_W-1:0]      dict_load_value;
  logic                    dict_lookup_valid;
  logic [DICT_IDX_W-1:0]   dict_lookup_index;
  logic [VALUE_W-1:0]      hash_value;
  logic [DICT_IDX_W-1:0]   hash_index;
  logic [VALUE_W-1:0]      check_value;
  logic [VALUE_W-1:0]      dict_value;
  logic                    dict_match;

  zle_reqq u_reqq (
    .clk(clk),
    .rst_n(reset_n_q),
    .scan_en(scan_en),
    .credit_enable(!sweep_busy),
    .rd_valid(rd_valid),
    .rd_addr(rd_addr),
    .rd_tag(rd_tag),
    .rd_credit(rd_credit),
    .wr_valid(wr_valid),
    .wr_op(wr_op),
    .wr_payload(wr_payload),
    .wr_credit(wr_credit),
    .new_valid(new_valid),
    .new_addr(new_addr),
    .new_tag(new_tag),
    .new_index(new_index),
    .new_take(new_take),
    .wnew_valid(wnew_valid),
    .wnew_follows(wnew_follows),
    .wnew_real(wnew_real),
    .wnew_addr(wnew_addr),
    .wnew_tag(wnew_tag),
    .wnew_wbuf(wnew_wbuf),
    .wnew_index(wnew_index),
    .wnew_take(wnew_take),
    .q_valid(q_valid),
    .q_write(q_write),
    .q_op(q_op),
    .q_index(q_index),
    .q_addr(q_addr),
    .q_tag(q_tag),
    .q_wbuf(q_wbuf),
    .q_value(q_value),
    .q_take(q_take),
    .q_squash(q_squash),
    .hold_reload(hold_reload),
    .rd_done(rd_done),
    .rd_unissue(rd_unissue),
    .wr_done(wr_done),
    .wr_unissue(wr_unissue)
  );

  zle_vcache u_vcache (
    .clk(clk),
    .rst_n(reset_n_q),
    .scan_en(scan_en),
    .sweep_busy(sweep_busy),
    .new_valid(new_valid),
    .new_addr(new_addr),
    .new_tag(new_tag),
    .new_index(new_index),
    .new_take(new_take),
    .wnew_valid(wnew_valid),
    .wnew_follows(wnew_follows),
    .wnew_real(wnew_real),
    .wnew_addr(wnew_addr),
    .wnew_tag(wnew_tag),
    .wnew_wbuf(wnew_wbuf),
    .wnew_index(wnew_index),
    .wnew_take(wnew_take),
    .q_valid(q_valid),
    .q_write(q_write),
    .q_op(q_op),
    .q_index(q_index),
    .q_addr(q_addr),
    .q_tag(q_tag),
    .q_wbuf(q_wbuf),
    .q_value(q_value),
    .q_take(q_take),
    .q_squash(q_squash),
    .hold_reload(hold_reload),
    .rd_done(rd_done),
    .rd_unissue(rd_unissue),
    .wr_done(wr_done),
    .wr_unissue(wr_unissue),
    .iop_valid(iop_valid),
    .iop_fill(iop_fill),
    .iop_ack(iop_ack),
    .iop_grant(iop_grant),
    .iop_addr(iop_addr),
    .iop_way(iop_way),
    .iop_id(iop_id),
    .iop_chunk(iop_chunk),
    .iop_take(iop_take),
    .held_set(held_set),
    .held_ways(held_ways),
    .busy_addr(busy_addr),
    .busy(busy),
    .put_free_valid(put_free_valid),
    .put_free_index(put_free_index),
    .alloc_prepare(alloc_prepare),
    .alloc_valid(alloc_valid),
    .alloc_has_chunk(alloc_has_chunk),
    .alloc_wait_chunk(alloc_wait_chunk),
    .alloc_read(alloc_read),
    .alloc_repeat(alloc_repeat),
    .alloc_addr(alloc_addr),
    .alloc_way(alloc_way),
    .alloc_owner(alloc_owner),
    .alloc_chunk(alloc_chunk),
    .alloc_data(alloc_data),
    .ack_done(ack_done),
    .grant_done(grant_done),
    .done_index(done_index),
    .grant_chunk(grant_chunk),
    .fill_free(fill_free),
    .wb_ready(wb_ready),
    .victim_page(victim_page),
    .victim_wb_match(victim_wb_match),
    .fill_alloc(fill_alloc),
    .fill_page(fill_page),
    .fill_way(fill_way),
    .wb_alloc(wb_alloc),
    .wb_page(wb_page),
    .wb_plane(wb_plane),
    .wb_meta(wb_meta),
    .fill_done(fill_done),
    .fill_slot(fill_slot),
    .fill_plane(fill_plane),
    .fill_meta(fill_meta),
    .flush_start(flush_start),
    .flush_step(flush_step),
    .flush_retry(flush_retry),
    .flush_active(flush_active),
    .dict_clear_valid(dict_clear_valid),
    .dict_clear_index(dict_clear_index),
    .dict_load_valid(dict_load_valid),
    .dict_load_index(dict_load_index),
    .dict_load_value(dict_load_value),
    .dict_lookup_valid(dict_lookup_valid),
    .dict_lookup_index(dict_lookup_index),
    .hash_value(hash_value),
    .hash_index(hash_index),
    .check_value(check_value),
    .dict_value(dict_value),
    .dict_match(dict_match),
    .rsp_valid(rsp_valid),
    .rsp_kind(rsp_kind),
    .rsp_tag(rsp_tag),
    .rsp_value(rsp_value),
    .rsp_credit(rsp_credit)
  );

  zle_put u_put (
    .clk(clk),
    .rst_n(reset_n_q),
    .scan_en(scan_en),
    .held_set(held_set),
    .held_ways(held_ways),
    .busy_addr(busy_addr),
    .busy(busy),
    .free_valid(put_free_valid),
    .free_index(put_free_index),
    .alloc_prepare(alloc_prepare),
    .alloc_valid(alloc_valid),
    .alloc_has_chunk(alloc_has_chunk),
    .alloc_wait_chunk(alloc_wait_chunk),
    .alloc_read(alloc_read),
    .alloc_repeat(alloc_repeat),
    .alloc_addr(alloc_addr),
    .alloc_way(alloc_way),
    .alloc_owner(alloc_owner),
    .alloc_chunk(alloc_chunk),
    .alloc_data(alloc_data),
    .ack_done(ack_done),
    .grant_done(grant_done),
    .done_index(done_index),
    .grant_chunk(grant_chunk),
    .flush_start(flush_start),
    .flush_wait(flush_wait),
    .rsp_read_done(rsp_read_done),
    .rsp_write_ack(rsp_write_ack),
    .rsp_grant(rsp_grant),
    .rsp_index(rsp_index),
    .rsp_chunk(rsp_chunk),
    .op_valid(put_op_valid),
    .op_grant(put_op_grant),
    .op_index(put_op_index),
    .op_addr(put_op_addr),
    .op_way(put_op_way),
    .op_chunk(put_op_chunk),
    .op_take(put_op_take),
    .req_valid(put_req_valid),
    .req_kind(put_req_kind),
    .req_addr(put_req_addr),
    .req_index(put_req_index),
    .req_data(put_req_data),
    .req_take(put_req_take)
  );

  zle_fill u_fill (
    .clk(clk),
    .rst_n(reset_n_q),
    .scan_en(scan_en),
    .mreq_valid(mreq_valid),
    .mreq_kind(mreq_kind),
    .mreq_addr(mreq_addr),
    .mreq_id(mreq_id),
    .mreq_data(mreq_data),
    .mreq_credit(mreq_credit),
    .mrsp_valid(mrsp_valid),
    .mrsp_kind(mrsp_kind),
    .mrsp_id(mrsp_id),
    .mrsp_data(mrsp_data),
    .rsp_read_done(rsp_read_done),
    .rsp_write_ack(rsp_write_ack),
    .rsp_grant(rsp_grant),
    .rsp_index(rsp_index),
    .rsp_chunk(rsp_chunk),
    .put_req_valid(put_req_valid),
    .put_req_kind(put_req_kind),
    .put_req_addr(put_req_addr),
    .put_req_index(put_req_index),
    .put_req_data(put_req_data),
    .put_req_take(put_req_take),
    .put_op_valid(put_op_valid),
    .put_op_grant(put_op_grant),
    .put_op_index(put_op_index),
    .put_op_addr(put_op_addr),
    .put_op_way(put_op_way),
    .put_op_chunk(put_op_chunk),
    .put_op_take(put_op_take),
    .iop_valid(iop_valid),
    .iop_fill(iop_fill),
    .iop_ack(iop_ack),
    .iop_grant(iop_grant),
    .iop_addr(iop_addr),
    .iop_way(iop_way),
    .iop_id(iop_id),
    .iop_chunk(iop_chunk),
    .iop_take(iop_take),
    .fill_alloc(fill_alloc),
    .fill_page(fill_page),
    .fill_way(fill_way),
    .fill_done(fill_done),
    .fill_slot(fill_slot),
    .fill_plane(fill_plane),
    .fill_meta(fill_meta),
    .fill_free(fill_free),
    .wb_alloc(wb_alloc),
    .wb_page(wb_page),
    .wb_plane(wb_plane),
    .wb_meta(wb_meta),
    .wb_ready(wb_ready),
    .victim_page(victim_page),
    .victim_wb_match(victim_wb_match),
    .flush_start(flush_start),
    .flush_step(flush_step),
    .flush_retry(flush_retry),
    .flush_wait(flush_wait),
    .flush_active(flush_active)
  );

  zle_dict u_dict (
    .clk(clk),
    .clear_valid(dict_clear_valid),
    .clear_index(dict_clear_index),
    .load_valid(dict_load_valid),
    .load_index(dict_load_index),
    .load_value(dict_load_value),
    .lookup_valid(dict_lookup_valid),
    .lookup_index(dict_lookup_index),
    .hash_value(hash_value),
    .hash_index(hash_index),
    .check_value(check_value),
    .entry_value(dict_value),
    .entry_match(dict_match)
  );

endmodule
