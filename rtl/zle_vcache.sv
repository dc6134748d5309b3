module zle_vcache
  import zle_pkg::*;
#(
  localparam int QIDX_W = $clog2((RD_CREDITS > WR_CREDITS) ? RD_CREDITS : WR_CREDITS)
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  output logic                    sweep_busy,

  input  logic                    new_valid,
  input  logic [SLICE_ADDR_W-1:0] new_addr,
  input  logic [HOST_TAG_W-1:0]   new_tag,
  input  logic [QIDX_W-1:0]       new_index,
  output logic                    new_take,

  input  logic                    wnew_valid,
  input  logic                    wnew_follows,
  input  logic                    wnew_real,
  input  logic [SLICE_ADDR_W-1:0] wnew_addr,
  input  logic [HOST_TAG_W-1:0]   wnew_tag,
  input  logic [WBUF_IDX_W-1:0]   wnew_wbuf,
  input  logic [QIDX_W-1:0]       wnew_index,
  output logic                    wnew_take,

  input  logic                    q_valid,
  input  logic                    q_write,
  input  logic [2:0]              q_op,
  input  logic [QIDX_W-1:0]       q_index,
  input  logic [SLICE_ADDR_W-1:0] q_addr,
  input  logic [HOST_TAG_W-1:0]   q_tag,
  input  logic [WBUF_IDX_W-1:0]   q_wbuf,
  input  logic [VALUE_W-1:0]      q_value,
  output logic                    q_take,
  output logic                    q_squash,
  output logic                    hold_reload,

  output logic [RD_CREDITS-1:0]   rd_done,
  output logic [RD_CREDITS-1:0]   rd_unissue,
  output logic [WR_CREDITS-1:0]   wr_done,
  output logic [WR_CREDITS-1:0]   wr_unissue,

  input  logic                    iop_valid,
  input  logic                    iop_fill,
  input  logic                    iop_ack,
  input  logic                    iop_grant,
  input  logic [SLICE_ADDR_W-1:0] iop_addr,
  input  logic [1:0]              iop_way,
  input  logic [ENTRY_IDX_W-1:0]  iop_id,
  input  logic [CHUNK_W-1:0]      iop_chunk,
  output logic                    iop_take,

  output logic [SET_W-1:0]        held_set,
  input  logic [3:0]              held_ways,
  output logic [SLICE_ADDR_W-1:0] busy_addr,
  input  logic                    busy,
  input  logic                    put_free_valid,
  input  logic [ENTRY_IDX_W-1:0]  put_free_index,
  output logic                    alloc_prepare,
  output logic                    alloc_valid,
  output logic                    alloc_has_chunk,
  output logic                    alloc_wait_chunk,
  output logic                    alloc_read,
  output logic                    alloc_repeat,
  output logic [SLICE_ADDR_W-1:0] alloc_addr,
  output logic [1:0]              alloc_way,
  output logic [ENTRY_IDX_W-1:0]  alloc_owner,
  output logic [CHUNK_W-1:0]      alloc_chunk,
  output logic [VALUE_W-1:0]      alloc_data,
  output logic                    ack_done,
  output logic                    grant_done,
  output logic [ENTRY_IDX_W-1:0]  done_index,
  output logic [CHUNK_W-1:0]      grant_chunk,

  input  logic                    fill_free,
  input  logic                    wb_ready,
  output logic [SLICE_PAGE_W-1:0] victim_page,
  input  logic                    victim_wb_match,
  output logic                    fill_alloc,
  output logic [SLICE_PAGE_W-1:0] fill_page,
  output logic [1:0]              fill_way,
  output logic                    wb_alloc,
  output logic [SLICE_PAGE_W-1:0] wb_page,
  output logic [PLANE_W-1:0]      wb_plane,
  output logic [META_W-1:0]       wb_meta,
  output logic                    fill_done,
  output logic [ENTRY_IDX_W-1:0]  fill_slot,
  input  logic [PLANE_W-1:0]      fill_plane,
  input  logic [META_W-1:0]       fill_meta,
  output logic                    flush_start,
  output logic                    flush_step,
  output logic                    flush_retry,
  input  logic                    flush_active,

  output logic                    dict_clear_valid,
  output logic [DICT_IDX_W-1:0]   dict_clear_index,
  output logic                    dict_load_valid,
  output logic [DICT_IDX_W-1:0]   dict_load_index,
  output logic [VALUE_W-1:0]      dict_load_value,
  output logic                    dict_lookup_valid,
  output logic [DICT_IDX_W-1:0]   dict_lookup_index,
  output logic [VALUE_W-1:0]      hash_value,
  input  logic [DICT_IDX_W-1:0]   hash_index,
  output logic [VALUE_W-1:0]      check_value,
  input  logic [VALUE_W-1:0]      dict_value,
  input  logic                    dict_match,

  output logic                    rsp_valid,
  output logic [1:0]              rsp_kind,
  output logic [HOST_TAG_W-1:0]   rsp_tag,
  output logic [VALUE_W-1:0]      rsp_value,
  input  logic                    rsp_credit
);

  // op kinds in the pipeline
  localparam logic [3:0] K_READ     = 4'd0;
  localparam logic [3:0] K_ZERO     = 4'd1;
  localparam logic [3:0] K_REAL     = 4'd2;
  localparam logic [3:0] K_REPEAT   = 4'd3;
  localparam logic [3:0] K_DICT     = 4'd4;
  localparam logic [3:0] K_FLUSHCMD = 4'd5;
  localparam logic [3:0] K_FILL     = 4'd6;
  localparam logic [3:0] K_ACK      = 4'd7;
  localparam logic [3:0] K_GRANT    = 4'd8;
  localparam logic [3:0] K_FLUSH    = 4'd9;

  localparam int TAG_LO = LINE_W + SET_W;
  localparam int CREDIT_W = $clog2(RSP_CREDITS + 1);

  // Read responses may hold at most this many of the response credits, as counted below,
  // so that read responses waiting for the host's read port leave the other credits to
  // write completions, and with them the write credits.
  localparam int READ_LIMIT = 1;

  // elided read responses and write completions that have completed and wait for a credit
  localparam int HELD_READS = 4;
  localparam int HELD_W = $clog2(HELD_READS);
  localparam int HELD_DONES = 4;
  localparam int DONES_W = $clog2(HELD_DONES);

  function automatic logic is_host(input logic [3:0] kind);
    return (kind == K_READ) | (kind == K_ZERO) | (kind == K_REAL) | (kind == K_REPEAT);
  endfunction

  function automatic logic is_host_write(input logic [3:0] kind);
    return (kind == K_ZERO) | (kind == K_REAL) | (kind == K_REPEAT);
  endfunction

  function automatic logic is_vector(input logic [3:0] kind);
    return is_host(kind) | (kind == K_FILL) | (kind == K_ACK) | (kind == K_GRANT) | (kind == K_FLUSH);
  endfunction

  // stall between read and write of a set
  function automatic logic conflict(
    input logic                    stage_valid,
    input logic [3:0]              stage_kind,
    input logic [SLICE_PAGE_W-1:0] stage_page,
    input logic [3:0]              kind,
    input logic [SLICE_PAGE_W-1:0] page
  );
    logic same_set;
    logic other_page;
    logic exclusive;
    same_set = stage_page[SET_W-1:0] == page[SET_W-1:0];
    other_page = stage_page[SLICE_PAGE_W-1:SET_W] != page[SLICE_PAGE_W-1:SET_W];
    exclusive = (stage_kind == K_FLUSH) | (kind == K_FLUSH);
    return stage_valid & is_vector(stage_kind) & is_vector(kind) & same_set & (other_page | exclusive);
  endfunction

  // stage registers
  logic                    p1_valid;
  logic [3:0]              p1_kind;
  logic [SLICE_ADDR_W-1:0] p1_addr;
  logic [HOST_TAG_W-1:0]   p1_tag;
  logic [WBUF_IDX_W-1:0]   p1_wbuf;
  logic [VALUE_W-1:0]      p1_value;
  logic [QIDX_W-1:0]       p1_qidx;
  logic [ENTRY_IDX_W-1:0]  p1_id;
  logic [1:0]              p1_way;
  logic [3:0]              p1_held;

  logic                    p2_valid;
  logic [3:0]              p2_kind;
  logic [SLICE_ADDR_W-1:0] p2_addr;
  logic [HOST_TAG_W-1:0]   p2_tag;
  logic [WBUF_IDX_W-1:0]   p2_wbuf;
  logic [VALUE_W-1:0]      p2_value;
  logic [QIDX_W-1:0]       p2_qidx;
  logic [ENTRY_IDX_W-1:0]  p2_id;
  logic [DICT_IDX_W-1:0]   p2_hash;
  logic                    p2_hit;
  logic [3:0]              p2_sel;
  logic                    p2_victim_ok;
  logic [63:0]             p2_line_bit;
  logic [PLANE_W-1:0]      p2_plane [4];
  logic [META_W-1:0]       p2_meta  [4];

  logic                    p3_valid;
  logic [3:0]              p3_kind;
  logic [SLICE_ADDR_W-1:0] p3_addr;
  logic [HOST_TAG_W-1:0]   p3_tag;
  logic [WBUF_IDX_W-1:0]   p3_wbuf;
  logic [VALUE_W-1:0]      p3_value;
  logic [QIDX_W-1:0]       p3_qidx;
  logic [ENTRY_IDX_W-1:0]  p3_id;
  // a copy of the entry number that only selects the fill slot's 192 bits
  logic [ENTRY_IDX_W-1:0]  p3_slot;
  logic [DICT_IDX_W-1:0]   p3_hash;
  logic                    p3_hit;
  logic [1:0]              p3_way;
  logic                    p3_victim_ok;
  logic [PLANE_W-1:0]      p3_plane;
  logic [META_W-1:0]       p3_meta;
  logic                    p3_busy;
  logic                    p3_holder;
  logic [DICT_IDX_W-1:0]   p3_dict_used;
  logic                    p3_adjacent;

  logic                    u_valid;
  logic [1:0]              u_way;
  logic [SET_W-1:0]        u_set;
  logic [PLANE_W-1:0]      u_plane;
  logic [PLANE_W-1:0]      u_base;
  logic [3:0]              u_change;
  logic [63:0]             u_line;
  logic [META_W-1:0]       u_meta;

  // reset sweep
  logic [SET_W-1:0] sweep_set_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_busy <= 1'b1;
      sweep_set_q <= '0;
    end else if (sweep_busy) begin
      sweep_set_q <= sweep_set_q + 1'b1;
      if (&sweep_set_q) begin
        sweep_busy <= 1'b0;
      end
    end
  end

  assign dict_clear_valid = sweep_busy;
  assign dict_clear_index = sweep_set_q;

  // issue order
  logic [3:0] q_kind;
  logic       iop_go;
  logic       q_go;
  logic       new_go;
  logic       wnew_go;
  logic       read_block;
  logic       iop_conflict;
  logic       q_conflict;
  logic       new_conflict;
  logic       wnew_conflict;
  logic [3:0] wnew_kind;
  logic       killw;
  logic [3:0] iop_kind;

  always_comb begin
    if (!q_write) begin
      q_kind = K_READ;
    end else begin
      case (q_op)
        WR_ZERO: q_kind = K_ZERO;
        WR_REAL: q_kind = K_REAL;
        WR_REPEAT: q_kind = K_REPEAT;
        WR_DICT: q_kind = K_DICT;
        default: q_kind = K_FLUSHCMD;
      endcase
    end
  end

  always_comb begin
    if (iop_fill) begin
      iop_kind = K_FILL;
    end else if (iop_ack) begin
      iop_kind = K_ACK;
    end else if (iop_grant) begin
      iop_kind = K_GRANT;
    end else begin
      iop_kind = K_FLUSH;
    end
  end

  assign iop_conflict = conflict(p1_valid, p1_kind, p1_addr[SLICE_ADDR_W-1:LINE_W], iop_kind, iop_addr[SLICE_ADDR_W-1:LINE_W]) | conflict(p2_valid, p2_kind, p2_addr[SLICE_ADDR_W-1:LINE_W], iop_kind, iop_addr[SLICE_ADDR_W-1:LINE_W]) | conflict(p3_valid, p3_kind, p3_addr[SLICE_ADDR_W-1:LINE_W], iop_kind, iop_addr[SLICE_ADDR_W-1:LINE_W]);
  assign q_conflict = conflict(p1_valid, p1_kind, p1_addr[SLICE_ADDR_W-1:LINE_W], q_kind, q_addr[SLICE_ADDR_W-1:LINE_W]) | conflict(p2_valid, p2_kind, p2_addr[SLICE_ADDR_W-1:LINE_W], q_kind, q_addr[SLICE_ADDR_W-1:LINE_W]) | conflict(p3_valid, p3_kind, p3_addr[SLICE_ADDR_W-1:LINE_W], q_kind, q_addr[SLICE_ADDR_W-1:LINE_W]);
  assign new_conflict = conflict(p1_valid, p1_kind, p1_addr[SLICE_ADDR_W-1:LINE_W], K_READ, new_addr[SLICE_ADDR_W-1:LINE_W]) | conflict(p2_valid, p2_kind, p2_addr[SLICE_ADDR_W-1:LINE_W], K_READ, new_addr[SLICE_ADDR_W-1:LINE_W]) | conflict(p3_valid, p3_kind, p3_addr[SLICE_ADDR_W-1:LINE_W], K_READ, new_addr[SLICE_ADDR_W-1:LINE_W]);
  assign wnew_kind = wnew_real ? K_REAL : K_ZERO;
  assign wnew_conflict = conflict(p1_valid, p1_kind, p1_addr[SLICE_ADDR_W-1:LINE_W], wnew_kind, wnew_addr[SLICE_ADDR_W-1:LINE_W]) | conflict(p2_valid, p2_kind, p2_addr[SLICE_ADDR_W-1:LINE_W], wnew_kind, wnew_addr[SLICE_ADDR_W-1:LINE_W]) | conflict(p3_valid, p3_kind, p3_addr[SLICE_ADDR_W-1:LINE_W], wnew_kind, wnew_addr[SLICE_ADDR_W-1:LINE_W]);

  // a replayed write holds its younger writes back for the cycle its result takes to reach the queue
  logic             squash_q;
  logic [SET_W-1:0] squash_set_q;

  assign hold_reload = squash_q;
  assign q_squash = squash_q & q_valid & is_host_write(q_kind) & (q_addr[LINE_W +: SET_W] == squash_set_q);

  // the update stage owns the SRAM port in its cycle
  // A new write issues only when no new read is waiting, and not in the cycle in which a
  // replayed write's result reaches the queue.
  assign read_block = sweep_busy | u_valid;
  assign iop_go = iop_valid & !read_block & !iop_conflict;
  assign q_go = q_valid & !iop_valid & !read_block & !q_conflict & !q_squash;
  assign new_go = new_valid & !iop_valid & !q_valid & !read_block & !new_conflict;
  assign wnew_go = wnew_valid & !wnew_follows & !new_valid & !iop_valid & !q_valid & !read_block & !wnew_conflict & !squash_q;
  assign iop_take = iop_go;
  assign q_take = q_go;
  assign new_take = new_go;
  assign wnew_take = wnew_go & !killw;

  logic                    l1_valid;
  logic [3:0]              l1_kind;
  logic [SLICE_ADDR_W-1:0] l1_addr;

  always_comb begin
    if (iop_valid) begin
      l1_kind = iop_kind;
      l1_addr = iop_addr;
    end else if (q_valid) begin
      l1_kind = q_kind;
      l1_addr = q_addr;
    end else if (new_valid) begin
      l1_kind = K_READ;
      l1_addr = new_addr;
    end else begin
      l1_kind = wnew_kind;
      l1_addr = wnew_addr;
    end
  end

  assign l1_valid = iop_go | q_go | new_go | wnew_go;
  assign held_set = l1_addr[LINE_W +: SET_W];

  // plane and meta SRAMs, one of each per way
  // the set of the first waiting op is read whether or not it issues, so that the
  // SRAM pins wait for no hazard logic, and an op that does not issue ignores the data
  logic [PLANE_W-1:0] plane_rd [4];
  logic [META_W-1:0]  meta_rd  [4];
  logic [SET_W-1:0]   ram_addr;
  logic               ram_read;

  assign ram_read = iop_valid | q_valid | new_valid | wnew_valid;

  always_comb begin
    if (sweep_busy) begin
      ram_addr = sweep_set_q;
    end else if (u_valid) begin
      ram_addr = u_set;
    end else begin
      ram_addr = l1_addr[LINE_W +: SET_W];
    end
  end

  for (genvar w = 0; w < 4; w++) begin : g_way
    logic ram_ce;
    logic ram_we;

    assign ram_we = sweep_busy | u_valid;
    assign ram_ce = sweep_busy | (u_valid & (u_way == 2'(w))) | (!u_valid & ram_read);

    zle_sram_256x128 u_plane_ram (
      .clk     (clk),
      .ce_in   (ram_ce),
      .we_in   (ram_we),
      .addr_in (ram_addr),
      .wd_in   (sweep_busy ? '0 : u_plane),
      .rd_out  (plane_rd[w])
    );

    zle_sram_256x64 u_meta_ram (
      .clk     (clk),
      .ce_in   (ram_ce),
      .we_in   (ram_we),
      .addr_in (ram_addr),
      .wd_in   (sweep_busy ? '0 : u_meta),
      .rd_out  (meta_rd[w])
    );
  end

  // decision results used by earlier stages
  logic write_u;
  logic squash;
  logic alloc_now;
  logic kill1;
  logic kill2;
  logic kill0;

  // stage 1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
    end else begin
      p1_valid <= l1_valid & !kill0 & !killw;
    end
  end

  always_ff @(posedge clk) begin
    p1_kind <= l1_kind;
    p1_addr <= l1_addr;
    if (iop_valid) begin
      p1_tag <= '0;
      p1_wbuf <= '0;
      p1_value <= VALUE_W'(iop_chunk);
      p1_qidx <= '0;
      p1_id <= iop_id;
      p1_way <= iop_way;
    end else if (q_valid) begin
      p1_tag <= q_tag;
      p1_wbuf <= q_wbuf;
      p1_value <= q_value;
      p1_qidx <= q_index;
      p1_id <= '0;
      p1_way <= '0;
    end else if (new_valid) begin
      p1_tag <= new_tag;
      p1_wbuf <= '0;
      p1_value <= '0;
      p1_qidx <= new_index;
      p1_id <= '0;
      p1_way <= '0;
    end else begin
      p1_tag <= wnew_tag;
      p1_wbuf <= wnew_wbuf;
      p1_value <= '0;
      p1_qidx <= wnew_index;
      p1_id <= '0;
      p1_way <= '0;
    end
  end

  // ways held by live table entries of the set, matched in the issue cycle
  // An entry allocated at this edge or the next holds a way of the op's own page, since
  // the stall keeps other pages of the set out of P1 to P3, so the op hits that way.
  always_ff @(posedge clk) begin
    p1_held <= held_ways;
  end

  // tag compare and victim choice
  logic [3:0] tag_hit;
  logic [3:0] eligible;
  logic [3:0] empty;
  logic       hit_any;
  logic       victim_ok;
  logic [3:0] victim;
  logic [1:0] victim_ptr_q;
  logic       p1_internal;
  logic [3:0] p1_sel;
  logic       snoop1;
  logic       snoop2;
  logic       install;

  assign p1_internal = (p1_kind == K_FILL) | (p1_kind == K_ACK) | (p1_kind == K_GRANT) | (p1_kind == K_FLUSH);

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      tag_hit[w] = meta_rd[w][META_VALID] & (meta_rd[w][META_TAG_LO +: VTAG_W] == p1_addr[SLICE_ADDR_W-1:TAG_LO]);
      eligible[w] = !p1_held[w] & !(meta_rd[w][META_VALID] & meta_rd[w][META_FILL_PENDING]);
      empty[w] = eligible[w] & !meta_rd[w][META_VALID];
    end
  end

  assign hit_any = |tag_hit;

  // empty way first, then the rotating pointer
  always_comb begin
    logic [1:0] pick;
    victim_ok = |eligible;
    pick = victim_ptr_q;
    for (int k = 3; k >= 0; k--) begin
      if (eligible[2'(victim_ptr_q + 2'(k))]) begin
        pick = victim_ptr_q + 2'(k);
      end
    end
    for (int w = 3; w >= 0; w--) begin
      if (empty[w]) begin
        pick = 2'(w);
      end
    end
    victim = 4'd1 << pick;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim_ptr_q <= '0;
    end else if (install) begin
      victim_ptr_q <= p3_way + 2'd1;
    end
  end

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      if (p1_internal) begin
        p1_sel[w] = p1_way == 2'(w);
      end else begin
        p1_sel[w] = tag_hit[w] | (!hit_any & victim[w]);
      end
    end
  end

  // whole-vector bypass
  // Whether U writes the set of the op in P1, or in P2, is known at the edge that loads
  // U, so both are registered there.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snoop1 <= 1'b0;
      snoop2 <= 1'b0;
    end else begin
      snoop1 <= write_u & (p3_addr[LINE_W +: SET_W] == l1_addr[LINE_W +: SET_W]);
      snoop2 <= write_u & (p3_addr[LINE_W +: SET_W] == p1_addr[LINE_W +: SET_W]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p2_valid <= 1'b0;
    end else begin
      p2_valid <= p1_valid & !kill1;
    end
  end

  always_ff @(posedge clk) begin
    p2_kind <= p1_kind;
    p2_addr <= p1_addr;
    p2_tag <= p1_tag;
    p2_wbuf <= p1_wbuf;
    p2_value <= p1_value;
    p2_qidx <= p1_qidx;
    p2_id <= p1_id;
    p2_hash <= hash_index;
    p2_victim_ok <= victim_ok;
    p2_hit <= snoop1 | p1_internal | hit_any;
    p2_sel <= snoop1 ? 4'd1 << u_way : p1_sel;
    p2_line_bit <= 64'd1 << p1_addr[LINE_W-1:0];
  end

  // the four ways are registered whole and selected in P2, to keep the wide select off the SRAM read path
  for (genvar w = 0; w < 4; w++) begin : g_p2_way
    logic from_update;

    assign from_update = snoop1 & (u_way == 2'(w));

    always_ff @(posedge clk) begin
      p2_plane[w] <= from_update ? u_plane : plane_rd[w];
      p2_meta[w] <= from_update ? u_meta : meta_rd[w];
    end
  end

  assign hash_value = p1_value;

  // stage 2
  logic               v2_hit;
  logic [1:0]         v2_way;
  logic [PLANE_W-1:0] v2_plane;
  logic [META_W-1:0]  v2_meta;
  logic [1:0]         p2_way;
  logic [PLANE_W-1:0] p2_plane_sel;
  logic [META_W-1:0]  p2_meta_sel;
  logic [3:0]         way_zero;
  logic [3:0]         way_pattern;
  logic [3:0]         way_free;

  always_comb begin
    p2_plane_sel = '0;
    p2_meta_sel = '0;
    p2_way = '0;
    for (int w = 0; w < 4; w++) begin
      p2_plane_sel = p2_plane_sel | (p2_plane[w] & {PLANE_W{p2_sel[w]}});
      p2_meta_sel = p2_meta_sel | (p2_meta[w] & {META_W{p2_sel[w]}});
      p2_way = p2_way | (2'(w) & {2{p2_sel[w]}});
    end
  end

  assign v2_hit = snoop2 | p2_hit;
  assign v2_way = snoop2 ? u_way : p2_way;
  assign v2_plane = snoop2 ? u_plane : p2_plane_sel;
  assign v2_meta = snoop2 ? u_meta : p2_meta_sel;
  // line tests on each way and on the update register, then selected
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      way_zero[w] = ~|(p2_plane[w][VALUE_W-1:0] & p2_line_bit);
      way_pattern[w] = |(p2_plane[w][PLANE_W-1:VALUE_W] & p2_line_bit);
      way_free[w] = ~|p2_plane[w][PLANE_W-1:VALUE_W];
    end
  end

  assign dict_lookup_valid = p2_valid & ((p2_kind == K_READ) | (p2_kind == K_REPEAT));
  assign dict_lookup_index = (p2_kind == K_READ) ? v2_meta[META_DICT_LO +: DICT_IDX_W] : p2_hash;
  assign dict_load_valid = p2_valid & (p2_kind == K_DICT);
  assign dict_load_index = p2_addr[DICT_IDX_W-1:0];
  assign dict_load_value = p2_value;
  assign busy_addr = p2_addr;

  // line reservation, described where it is formed below
  logic [RD_CREDITS-1:0]   wait_rd_q;
  logic [WR_CREDITS-1:0]   wait_wr_q;
  logic                    hold_valid_q;
  logic                    hold_write_q;
  logic [QIDX_W-1:0]       rd_turn_q;
  logic [QIDX_W-1:0]       wr_turn_q;
  logic                    p2_holder;
  logic                    hold_done;
  logic                    res_valid_q;
  logic [SLICE_ADDR_W-1:0] res_addr_q;

  logic [63:0] p3_line_bit;
  logic        p3_line_zero;
  logic        p3_line_pattern;
  logic        p3_pattern_free;
  logic        p3_hash_used;
  logic        p3_adj_zero;
  logic        same_line;
  logic        p3_adj_pattern;
  logic        p3_adj_free;
  logic        p3_adj_hash_used;
  logic        p3_adj_current;
  logic        adj_zero;
  logic        adj_pattern;
  logic        adj_free;
  logic        adj_hash_used;
  logic        adj_current;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p3_valid <= 1'b0;
    end else begin
      p3_valid <= p2_valid & !kill2;
    end
  end

  // the table's selects by the kind of the op in P3, from flops of their own, since each
  // reaches every table entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_prepare <= 1'b0;
      ack_done <= 1'b0;
      grant_done <= 1'b0;
    end else begin
      alloc_prepare <= p2_valid & !kill2 & ((p2_kind == K_READ) | (p2_kind == K_REAL) | (p2_kind == K_REPEAT));
      ack_done <= p2_valid & !kill2 & (p2_kind == K_ACK);
      grant_done <= p2_valid & !kill2 & (p2_kind == K_GRANT);
    end
  end

  always_ff @(posedge clk) begin
    p3_kind <= p2_kind;
    p3_addr <= p2_addr;
    p3_tag <= p2_tag;
    p3_wbuf <= p2_wbuf;
    p3_value <= p2_value;
    p3_qidx <= p2_qidx;
    p3_id <= p2_id;
    p3_slot <= p2_id;
    p3_hash <= p2_hash;
    p3_victim_ok <= p2_victim_ok;
    p3_hit <= v2_hit;
    p3_way <= v2_way;
    p3_plane <= v2_plane;
    p3_meta <= v2_meta;
    p3_dict_used <= dict_lookup_index;
    p3_line_bit <= p2_line_bit;
    p3_line_zero <= snoop2 ? ~|(u_plane[VALUE_W-1:0] & p2_line_bit) : |(way_zero & p2_sel);
    p3_line_pattern <= snoop2 ? |(u_plane[PLANE_W-1:VALUE_W] & p2_line_bit) : |(way_pattern & p2_sel);
    p3_pattern_free <= snoop2 ? ~|u_plane[PLANE_W-1:VALUE_W] : |(way_free & p2_sel);
    p3_hash_used <= v2_meta[META_DICT_VALID] & (v2_meta[META_DICT_LO +: DICT_IDX_W] == p2_hash);
    p3_busy <= busy | (alloc_now & (p3_addr == p2_addr)) | (p3_valid & p3_holder & (p3_addr == p2_addr)) | (res_valid_q & !hold_done & (res_addr_q == p2_addr) & !p2_holder);
    p3_holder <= p2_holder & is_host(p2_kind);
    p3_adjacent <= write_u & (p3_addr[LINE_W +: SET_W] == p2_addr[LINE_W +: SET_W]);
    p3_adj_zero <= adj_zero;
    same_line <= p2_addr[LINE_W-1:0] == p1_addr[LINE_W-1:0];
    p3_adj_pattern <= adj_pattern;
    p3_adj_free <= adj_free;
    p3_adj_hash_used <= adj_hash_used;
    p3_adj_current <= adj_current;
  end

  // stage 3: decision
  // An op right behind a write of its set takes the written vector. The tests of its
  // line on that vector are made a cycle ahead, beside the decision that writes it.
  logic               v3_hit;
  logic [1:0]         v3_way;
  logic [PLANE_W-1:0] v3_plane;
  logic [META_W-1:0]  v3_meta;
  logic               line_zero;
  logic               line_pattern;
  logic               pattern_free;
  logic               hash_used;
  logic               dict_current;
  logic               pattern_ok;
  logic               credit_ok;
  logic [CREDIT_W-1:0] credit_q;
  logic [CREDIT_W-1:0] credit_d;
  logic                read_room;

  logic host;
  logic go;
  logic miss;
  logic victim_dirty;
  logic rd_zero;
  logic rd_pattern;
  logic rd_real;
  logic w_pattern;
  logic w_real;
  logic rd_elided_ok;
  logic rd_held;
  logic held_empty;
  logic held_full;
  logic dones_empty;
  logic dones_full;
  logic answer_ok;
  logic done_room;
  logic w_answer;
  logic w_direct;
  logic w_held;
  logic rd_real_ok;
  logic w_zero_ok;
  logic w_pattern_ok;
  logic w_real_ok;
  logic dict_ok;
  logic flushcmd_ok;
  logic flush_op;
  logic flush_dirty;
  logic flush_final;
  logic flush_wb;
  logic rd_complete;
  logic wr_complete;
  logic rd_replay;
  logic wr_replay;
  logic chunk_needed;
  logic send_credited;
  logic send_rsp;

  assign v3_hit = p3_adjacent | p3_hit;
  assign v3_way = p3_adjacent ? u_way : p3_way;
  assign v3_plane = p3_adjacent ? u_plane : p3_plane;
  assign v3_meta = p3_adjacent ? u_meta : p3_meta;

  always_comb begin
    if (p3_adjacent) begin
      line_zero = p3_adj_zero;
      line_pattern = p3_adj_pattern;
      pattern_free = p3_adj_free;
      hash_used = p3_adj_hash_used;
      dict_current = p3_adj_current;
    end else begin
      line_zero = p3_line_zero;
      line_pattern = p3_line_pattern;
      pattern_free = p3_pattern_free;
      hash_used = p3_hash_used;
      dict_current = 1'b1;
    end
  end

  assign pattern_ok = dict_match & (pattern_free | hash_used);
  assign credit_ok = credit_q != '0;
  assign check_value = p3_value;

  assign host = p3_valid & is_host(p3_kind);
  assign go = host & v3_hit & !v3_meta[META_FILL_PENDING] & !p3_busy;
  assign miss = host & !v3_hit;
  assign victim_dirty = v3_meta[META_VALID] & v3_meta[META_DIRTY];
  assign install = miss & p3_victim_ok & fill_free & (!victim_dirty | (wb_ready & !victim_wb_match));

  assign rd_zero = go & (p3_kind == K_READ) & line_zero;
  assign rd_pattern = go & (p3_kind == K_READ) & !line_zero & line_pattern & dict_current;
  assign rd_real = go & (p3_kind == K_READ) & !line_zero & !line_pattern;
  assign w_pattern = go & (p3_kind == K_REPEAT) & pattern_ok;
  assign w_real = go & ((p3_kind == K_REAL) | ((p3_kind == K_REPEAT) & !pattern_ok));

  assign answer_ok = credit_ok & dones_empty;
  assign done_room = answer_ok | !dones_full;
  assign rd_elided_ok = (rd_zero | rd_pattern) & answer_ok & read_room & held_empty;
  assign rd_held = (rd_zero | rd_pattern) & !rd_elided_ok & !held_full;
  assign rd_real_ok = rd_real & put_free_valid;
  assign w_zero_ok = go & (p3_kind == K_ZERO) & done_room;
  assign w_pattern_ok = w_pattern & done_room;
  assign w_real_ok = w_real & done_room & put_free_valid;
  assign w_answer = w_zero_ok | w_pattern_ok | w_real_ok;
  assign w_direct = w_answer & answer_ok;
  assign w_held = w_answer & !answer_ok;

  // A dictionary load answers from P3, after its P2 write, and needs no response credit,
  // since the top takes its answer as it arrives. A held completion waits a cycle for it.
  assign dict_ok = p3_valid & (p3_kind == K_DICT);
  assign flushcmd_ok = p3_valid & (p3_kind == K_FLUSHCMD) & !flush_active;

  // flush: a sweep step writes back a dirty way and clears its dirty bit; the done op,
  // which follows the sweep, answers
  assign flush_op = p3_valid & (p3_kind == K_FLUSH);
  assign flush_dirty = victim_dirty & !v3_meta[META_FILL_PENDING];
  assign flush_final = p3_id[0];
  assign flush_wb = flush_op & !flush_final & flush_dirty & wb_ready & !victim_wb_match;
  assign flush_step = flush_op & (flush_final ? answer_ok : (!flush_dirty | flush_wb));
  assign flush_retry = flush_op & !flush_step;

  assign rd_complete = rd_elided_ok | rd_held | rd_real_ok;
  assign wr_complete = w_zero_ok | w_pattern_ok | w_real_ok | dict_ok | flushcmd_ok;
  assign rd_replay = p3_valid & (p3_kind == K_READ) & !rd_complete;
  assign wr_replay = p3_valid & ((p3_kind == K_ZERO) | (p3_kind == K_REAL) | (p3_kind == K_REPEAT) | (p3_kind == K_FLUSHCMD) | (p3_kind == K_DICT)) & !wr_complete;

  // a replayed write takes the younger writes of its set back to the queue, to keep page order
  assign squash = wr_replay & is_host_write(p3_kind);
  assign kill2 = squash & p2_valid & is_host_write(p2_kind) & (p2_addr[LINE_W +: SET_W] == p3_addr[LINE_W +: SET_W]);
  assign kill1 = squash & p1_valid & is_host_write(p1_kind) & (p1_addr[LINE_W +: SET_W] == p3_addr[LINE_W +: SET_W]);
  assign kill0 = squash & q_go & is_host_write(q_kind) & (q_addr[LINE_W +: SET_W] == p3_addr[LINE_W +: SET_W]);
  assign killw = squash & wnew_go & (wnew_addr[LINE_W +: SET_W] == p3_addr[LINE_W +: SET_W]);

  // line reservation
  // A host op that replays while its line has a live entry, or is reserved for another op,
  // marks its queue entry as waiting until the op completes. A pointer over the read
  // entries and one over the write entries each step one entry a cycle and stop at a
  // waiting entry until its op completes. One of the two entries they stop at is the
  // holder, the two lanes in turn while both have one. Once the holder's op reaches P3,
  // its line is reserved for it: every other host op of the line behind it replays as if
  // the line had a live entry, so the holder takes the line when the entry that it found
  // there retires. The holder's turn ends when its completion reaches the queue. The line
  // match is made in P2 and registered into p3_busy, and nothing here waits for the
  // decision.
  logic rd_turn_waits;
  logic wr_turn_waits;
  logic rd_turn_done;
  logic wr_turn_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_rd_q <= '0;
      wait_wr_q <= '0;
    end else begin
      for (int i = 0; i < RD_CREDITS; i++) begin
        wait_rd_q[i] <= (wait_rd_q[i] | (host & p3_busy & (p3_kind == K_READ) & (p3_qidx == QIDX_W'(i)))) & !rd_done[i];
      end
      for (int i = 0; i < WR_CREDITS; i++) begin
        wait_wr_q[i] <= (wait_wr_q[i] | (host & p3_busy & (p3_kind != K_READ) & (p3_qidx == QIDX_W'(i)))) & !wr_done[i];
      end
    end
  end

  // an entry whose completion reaches the queue in this cycle no longer waits
  always_comb begin
    rd_turn_waits = 1'b0;
    rd_turn_done = 1'b0;
    wr_turn_waits = 1'b0;
    wr_turn_done = 1'b0;
    for (int i = 0; i < RD_CREDITS; i++) begin
      rd_turn_waits = rd_turn_waits | ((rd_turn_q == QIDX_W'(i)) & wait_rd_q[i] & !rd_done[i]);
      rd_turn_done = rd_turn_done | ((rd_turn_q == QIDX_W'(i)) & rd_done[i]);
    end
    for (int i = 0; i < WR_CREDITS; i++) begin
      wr_turn_waits = wr_turn_waits | ((wr_turn_q == QIDX_W'(i)) & wait_wr_q[i] & !wr_done[i]);
      wr_turn_done = wr_turn_done | ((wr_turn_q == QIDX_W'(i)) & wr_done[i]);
    end
  end

  assign hold_done = hold_valid_q & (hold_write_q ? wr_turn_done : rd_turn_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_turn_q <= '0;
      wr_turn_q <= '0;
      hold_valid_q <= 1'b0;
      hold_write_q <= 1'b0;
    end else begin
      if (!rd_turn_waits) begin
        rd_turn_q <= (rd_turn_q == QIDX_W'(RD_CREDITS - 1)) ? '0 : rd_turn_q + 1'b1;
      end
      if (!wr_turn_waits) begin
        wr_turn_q <= (wr_turn_q == QIDX_W'(WR_CREDITS - 1)) ? '0 : wr_turn_q + 1'b1;
      end
      if (hold_valid_q) begin
        hold_valid_q <= hold_write_q ? wr_turn_waits : rd_turn_waits;
      end else begin
        hold_valid_q <= rd_turn_waits | wr_turn_waits;
        if (rd_turn_waits | wr_turn_waits) begin
          hold_write_q <= wr_turn_waits & (!hold_write_q | !rd_turn_waits);
        end
      end
    end
  end

  assign p2_holder = hold_valid_q & (hold_write_q ? ((p2_kind != K_READ) & (p2_qidx == wr_turn_q)) : ((p2_kind == K_READ) & (p2_qidx == rd_turn_q)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid_q <= 1'b0;
    end else if (p3_valid & p3_holder) begin
      res_valid_q <= 1'b1;
    end else if (hold_done | !hold_valid_q) begin
      res_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (p3_valid & p3_holder) begin
      res_addr_q <= p3_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      squash_q <= 1'b0;
    end else begin
      squash_q <= squash;
    end
  end

  always_ff @(posedge clk) begin
    squash_set_q <= p3_addr[LINE_W +: SET_W];
  end

  // queue results, one cycle later
  logic [RD_CREDITS-1:0] rd_done_d;
  logic [RD_CREDITS-1:0] rd_unissue_d;
  logic [WR_CREDITS-1:0] wr_done_d;
  logic [WR_CREDITS-1:0] wr_unissue_d;

  always_comb begin
    for (int i = 0; i < RD_CREDITS; i++) begin
      rd_done_d[i] = rd_complete & (p3_qidx == QIDX_W'(i));
      rd_unissue_d[i] = rd_replay & (p3_qidx == QIDX_W'(i));
    end
    for (int i = 0; i < WR_CREDITS; i++) begin
      wr_done_d[i] = wr_complete & (p3_qidx == QIDX_W'(i));
      wr_unissue_d[i] = (wr_replay & (p3_qidx == QIDX_W'(i))) | (kill2 & (p2_qidx == QIDX_W'(i))) | (kill1 & (p1_qidx == QIDX_W'(i))) | (kill0 & (q_index == QIDX_W'(i)));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_done <= '0;
      rd_unissue <= '0;
      wr_done <= '0;
      wr_unissue <= '0;
    end else begin
      rd_done <= rd_done_d;
      rd_unissue <= rd_unissue_d;
      wr_done <= wr_done_d;
      wr_unissue <= wr_unissue_d;
    end
  end

  // new vector for the update stage
  // The plane word is registered as the op found it, with the change to the op's line
  // as flags beside it, and the change is made after the register. That keeps the
  // decision, which ends on the dictionary comparison, off the 128 plane bits.
  logic               u_valid_d;
  logic [PLANE_W-1:0] u_base_d;
  logic [META_W-1:0]  u_meta_d;
  logic               line_change;
  logic [3:0]         u_change_d;

  assign chunk_needed = w_real_ok & !v3_meta[META_CHUNK_VALID] & !v3_meta[META_CHUNK_REQUESTED];

  always_comb begin
    if (install) begin
      u_base_d = '0;
    end else if (p3_kind == K_FILL) begin
      u_base_d = fill_plane;
    end else begin
      u_base_d = v3_plane;
    end
  end

  // zero write, pattern write, or a media acknowledge that makes the line real
  assign line_change = !install & (p3_kind != K_FILL) & (p3_kind != K_GRANT) & (p3_kind != K_FLUSH) & !chunk_needed;

  // nonzero bit set, nonzero bit cleared, pattern bit set, pattern bit cleared
  assign u_change_d = {line_change & (p3_kind != K_ZERO), line_change & (p3_kind == K_ZERO), line_change & (p3_kind == K_REPEAT), line_change & (p3_kind != K_REPEAT)};

  always_comb begin
    u_meta_d = v3_meta;
    if (install) begin
      u_meta_d = '0;
      u_meta_d[META_VALID] = 1'b1;
      u_meta_d[META_FILL_PENDING] = 1'b1;
      u_meta_d[META_TAG_LO +: VTAG_W] = p3_addr[SLICE_ADDR_W-1:TAG_LO];
    end else if (p3_kind == K_FILL) begin
      u_meta_d = fill_meta;
    end else if (p3_kind == K_GRANT) begin
      u_meta_d[META_CHUNK_VALID] = 1'b1;
      u_meta_d[META_CHUNK_REQUESTED] = 1'b0;
      u_meta_d[META_CHUNK_LO +: CHUNK_W] = p3_value[CHUNK_W-1:0];
      u_meta_d[META_DIRTY] = 1'b1;
    end else if (p3_kind == K_FLUSH) begin
      u_meta_d[META_DIRTY] = 1'b0;
    end else if (chunk_needed) begin
      // while chunk requested is set the chunk field names the entry that asked
      u_meta_d[META_CHUNK_REQUESTED] = 1'b1;
      u_meta_d[META_CHUNK_LO +: CHUNK_W] = CHUNK_W'(put_free_index);
    end else begin
      u_meta_d[META_DIRTY] = 1'b1;
      if (p3_kind == K_REPEAT) begin
        u_meta_d[META_DICT_VALID] = 1'b1;
        u_meta_d[META_DICT_LO +: DICT_IDX_W] = p3_hash;
      end
    end
  end

  // line tests of the op in P2 on the vector that U takes at this edge, for each way the
  // decision can build it, so that the decision only selects among them
  logic       next_zero;
  logic       next_pattern;
  logic       keep_free;
  logic       cleared_free;
  logic       keep_hash_used;
  logic       keep_current;
  logic       fill_zero;
  logic       fill_pattern;
  logic       fill_free_plane;
  logic       fill_hash_used;
  logic       fill_current;
  logic       repeat_hash_used;
  logic       repeat_current;
  logic       unchanged;

  assign next_zero = ~|(v3_plane[VALUE_W-1:0] & p2_line_bit);
  assign next_pattern = |(v3_plane[PLANE_W-1:VALUE_W] & p2_line_bit);
  assign keep_free = pattern_free;
  assign cleared_free = ~|(v3_plane[PLANE_W-1:VALUE_W] & ~p3_line_bit);
  assign keep_hash_used = v3_meta[META_DICT_VALID] & (v3_meta[META_DICT_LO +: DICT_IDX_W] == p2_hash);
  assign keep_current = v3_meta[META_DICT_LO +: DICT_IDX_W] == dict_lookup_index;
  assign fill_zero = ~|(fill_plane[VALUE_W-1:0] & p2_line_bit);
  assign fill_pattern = |(fill_plane[PLANE_W-1:VALUE_W] & p2_line_bit);
  assign fill_free_plane = ~|fill_plane[PLANE_W-1:VALUE_W];
  assign fill_hash_used = fill_meta[META_DICT_VALID] & (fill_meta[META_DICT_LO +: DICT_IDX_W] == p2_hash);
  assign fill_current = fill_meta[META_DICT_LO +: DICT_IDX_W] == dict_lookup_index;
  assign repeat_hash_used = p3_hash == p2_hash;
  assign repeat_current = p3_hash == dict_lookup_index;
  assign unchanged = (p3_kind == K_GRANT) | (p3_kind == K_FLUSH) | chunk_needed;

  // the same cases, in the same order, as the new vector above
  always_comb begin
    if (install) begin
      adj_zero = 1'b1;
      adj_pattern = 1'b0;
      adj_free = 1'b1;
      adj_hash_used = 1'b0;
      adj_current = dict_lookup_index == '0;
    end else if (p3_kind == K_FILL) begin
      adj_zero = fill_zero;
      adj_pattern = fill_pattern;
      adj_free = fill_free_plane;
      adj_hash_used = fill_hash_used;
      adj_current = fill_current;
    end else if (unchanged) begin
      adj_zero = next_zero;
      adj_pattern = next_pattern;
      adj_free = keep_free;
      adj_hash_used = keep_hash_used;
      adj_current = keep_current;
    end else begin
      if (p3_kind == K_ZERO) begin
        adj_zero = next_zero | same_line;
      end else begin
        adj_zero = next_zero & !same_line;
      end
      if (p3_kind == K_REPEAT) begin
        adj_pattern = next_pattern | same_line;
        adj_free = 1'b0;
        adj_hash_used = repeat_hash_used;
        adj_current = repeat_current;
      end else begin
        adj_pattern = next_pattern & !same_line;
        adj_free = cleared_free;
        adj_hash_used = keep_hash_used;
        adj_current = keep_current;
      end
    end
  end

  assign write_u = install | w_zero_ok | w_pattern_ok | chunk_needed | (p3_valid & ((p3_kind == K_FILL) | (p3_kind == K_ACK) | (p3_kind == K_GRANT))) | flush_wb;
  assign u_valid_d = write_u;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      u_valid <= 1'b0;
    end else begin
      u_valid <= u_valid_d;
    end
  end

  always_ff @(posedge clk) begin
    u_way <= v3_way;
    u_set <= p3_addr[LINE_W +: SET_W];
  end

  // the vector loads with any op in the decision stage, and only the valid bit waits for the decision
  zle_gated_reg #(
    .WIDTH(PLANE_W + META_W + 4 + 64)
  ) u_update (
    .clk(clk),
    .enable(p3_valid),
    .test_enable(scan_en),
    .d({u_base_d, u_meta_d, u_change_d, p3_line_bit}),
    .q({u_base, u_meta, u_change, u_line})
  );

  assign u_plane[VALUE_W-1:0] = (u_base[VALUE_W-1:0] | (u_line & {64{u_change[3]}})) & ~(u_line & {64{u_change[2]}});
  assign u_plane[PLANE_W-1:VALUE_W] = (u_base[PLANE_W-1:VALUE_W] | (u_line & {64{u_change[1]}})) & ~(u_line & {64{u_change[0]}});

  // table allocation
  assign alloc_now = rd_real_ok | w_real_ok;
  assign alloc_valid = alloc_now;
  assign alloc_has_chunk = v3_meta[META_CHUNK_VALID];
  assign alloc_wait_chunk = v3_meta[META_CHUNK_REQUESTED];
  assign alloc_read = p3_kind == K_READ;
  assign alloc_repeat = p3_kind == K_REPEAT;
  assign alloc_addr = p3_addr;
  assign alloc_way = v3_way;
  assign alloc_chunk = v3_meta[META_CHUNK_LO +: CHUNK_W];
  assign alloc_owner = v3_meta[META_CHUNK_REQUESTED] ? v3_meta[META_CHUNK_LO +: ENTRY_IDX_W] : put_free_index;

  always_comb begin
    if (p3_kind == K_READ) begin
      alloc_data = VALUE_W'(p3_tag);
    end else if (p3_kind == K_REPEAT) begin
      alloc_data = p3_value;
    end else begin
      alloc_data = VALUE_W'(p3_wbuf);
    end
  end

  assign done_index = p3_id;
  assign grant_chunk = p3_value[CHUNK_W-1:0];

  // fills and writebacks
  assign victim_page = {v3_meta[META_TAG_LO +: VTAG_W], p3_addr[LINE_W +: SET_W]};
  assign fill_alloc = install;
  assign fill_page = p3_addr[SLICE_ADDR_W-1:LINE_W];
  assign fill_way = v3_way;
  assign wb_alloc = (install & victim_dirty) | flush_wb;
  assign wb_page = victim_page;
  assign wb_plane = v3_plane;
  assign wb_meta = v3_meta;
  assign fill_done = p3_valid & (p3_kind == K_FILL);
  assign fill_slot = p3_slot;
  assign flush_start = flushcmd_ok;

  // held read responses
  // A completed elided read that finds no credit, or other responses waiting, waits here
  // and its queue entry is freed. The oldest leaves when a credit and room under the read
  // limit are there and the op in P3 is not one that may answer (a host write or a flush
  // step), which is known from flops.
  logic                  held_send;
  logic [HELD_W-1:0]     held_head_q;
  logic [HELD_W-1:0]     held_tail_q;
  logic [HELD_W:0]       held_count_q;
  logic                  held_pattern [HELD_READS];
  logic [HOST_TAG_W-1:0] held_tag     [HELD_READS];
  logic [VALUE_W-1:0]    held_value   [HELD_READS];
  logic                  held_pattern_head;
  logic [HOST_TAG_W-1:0] held_tag_head;
  logic [VALUE_W-1:0]    held_value_head;
  logic                  p3_answers;
  logic                  last_read_q;

  assign held_empty = held_count_q == '0;
  assign held_full = held_count_q == (HELD_W+1)'(HELD_READS);
  assign p3_answers = p3_valid & ((p3_kind == K_ZERO) | (p3_kind == K_REAL) | (p3_kind == K_REPEAT) | (p3_kind == K_FLUSH) | (p3_kind == K_DICT));
  assign held_send = !held_empty & credit_ok & read_room & !p3_answers & (dones_empty | !last_read_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_head_q <= '0;
      held_tail_q <= '0;
      held_count_q <= '0;
    end else begin
      held_head_q <= held_head_q + HELD_W'(held_send);
      held_tail_q <= held_tail_q + HELD_W'(rd_held);
      held_count_q <= held_count_q + (HELD_W+1)'(rd_held) - (HELD_W+1)'(held_send);
    end
  end

  for (genvar i = 0; i < HELD_READS; i++) begin : g_held
    zle_gated_reg #(
      .WIDTH(1 + HOST_TAG_W + VALUE_W)
    ) u_held (
      .clk(clk),
      .enable(rd_held & (held_tail_q == HELD_W'(i))),
      .test_enable(scan_en),
      .d({rd_pattern, p3_tag, dict_value}),
      .q({held_pattern[i], held_tag[i], held_value[i]})
    );
  end

  always_comb begin
    held_pattern_head = 1'b0;
    held_tag_head = '0;
    held_value_head = '0;
    for (int i = 0; i < HELD_READS; i++) begin
      if (held_head_q == HELD_W'(i)) begin
        held_pattern_head = held_pattern[i];
        held_tag_head = held_tag[i];
        held_value_head = held_value[i];
      end
    end
  end

  // held write completions
  // A write that completes while completions wait, or without a credit, leaves its tag
  // here, and its queue entry and write credit are freed at once. Held completions and
  // held reads are sent in turn when both wait. While a completion waits, no response
  // but a dictionary load's answer is sent from P3, and that one goes first.
  logic                  done_send;
  logic [DONES_W-1:0]    dones_head_q;
  logic [DONES_W-1:0]    dones_tail_q;
  logic [DONES_W:0]      dones_count_q;
  logic [HOST_TAG_W-1:0] done_tag [HELD_DONES];
  logic [HOST_TAG_W-1:0] done_tag_head;

  assign dones_empty = dones_count_q == '0;
  assign dones_full = dones_count_q == (DONES_W+1)'(HELD_DONES);
  assign done_send = !dones_empty & credit_ok & !held_send & !dict_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_read_q <= 1'b0;
    end else if (held_send | done_send) begin
      last_read_q <= held_send;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dones_head_q <= '0;
      dones_tail_q <= '0;
      dones_count_q <= '0;
    end else begin
      dones_head_q <= dones_head_q + DONES_W'(done_send);
      dones_tail_q <= dones_tail_q + DONES_W'(w_held);
      dones_count_q <= dones_count_q + (DONES_W+1)'(w_held) - (DONES_W+1)'(done_send);
    end
  end

  for (genvar i = 0; i < HELD_DONES; i++) begin : g_done
    always_ff @(posedge clk) begin
      if (w_held & (dones_tail_q == DONES_W'(i))) begin
        done_tag[i] <= p3_tag;
      end
    end
  end

  always_comb begin
    done_tag_head = '0;
    for (int i = 0; i < HELD_DONES; i++) begin
      if (dones_head_q == DONES_W'(i)) begin
        done_tag_head = done_tag[i];
      end
    end
  end

  // response register at the pins
  assign send_credited = rd_elided_ok | held_send | done_send | w_direct | (flush_step & flush_final);
  assign send_rsp = send_credited | dict_ok;
  assign credit_d = credit_q + CREDIT_W'(rsp_credit) - CREDIT_W'(send_credited);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      credit_q <= '0;
    end else begin
      rsp_valid <= send_rsp;
      credit_q <= credit_d;
    end
  end

  // responses sent and not yet credited, oldest first, and how many of them are reads
  // The top returns a credit for every response it takes, and every credit after the
  // first RSP_CREDITS is taken to retire the oldest response sent. The top takes read
  // responses and completions from queues of their own, so a credit may belong to a
  // younger response of the other kind, and the count of reads is an estimate, exact
  // again whenever every response sent has been credited. The first credits arrive
  // before the reset sweep ends, when no response has been sent.
  logic [CREDIT_W-1:0]    sent_q;
  logic [RSP_CREDITS-1:0] sent_read_q;
  logic [CREDIT_W-1:0]    reads_out_q;
  logic                   retire;
  logic [CREDIT_W-1:0]    reads_out_d;
  logic [CREDIT_W-1:0]    kept;
  logic [RSP_CREDITS-1:0] sent_read_kept;

  assign retire = rsp_credit & (sent_q != '0);
  assign reads_out_d = reads_out_q - CREDIT_W'(retire & sent_read_q[0]) + CREDIT_W'(rd_elided_ok | held_send);
  assign kept = sent_q - CREDIT_W'(retire);
  assign sent_read_kept = retire ? sent_read_q >> 1 : sent_read_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_q <= '0;
      sent_read_q <= '0;
      reads_out_q <= '0;
    end else begin
      sent_q <= kept + CREDIT_W'(send_credited);
      reads_out_q <= reads_out_d;
      for (int i = 0; i < RSP_CREDITS; i++) begin
        sent_read_q[i] <= (send_credited & (kept == CREDIT_W'(i))) ? rd_elided_ok | held_send : sent_read_kept[i];
      end
    end
  end

  assign read_room = reads_out_q < CREDIT_W'(READ_LIMIT);

  always_ff @(posedge clk) begin
    if (done_send) begin
      rsp_tag <= done_tag_head;
      rsp_kind <= RSP_WRITE_DONE;
    end else if (held_send) begin
      rsp_tag <= held_tag_head;
      rsp_value <= held_value_head;
      rsp_kind <= held_pattern_head ? RSP_READ_PATTERN : RSP_READ_ZERO;
    end else if (p3_valid) begin
      rsp_tag <= p3_tag;
      rsp_value <= dict_value;
      if (flush_op | (p3_kind == K_DICT)) begin
        rsp_kind <= RSP_FLUSH_DONE;
      end else if (rd_zero) begin
        rsp_kind <= RSP_READ_ZERO;
      end else if (rd_pattern) begin
        rsp_kind <= RSP_READ_PATTERN;
      end else begin
        rsp_kind <= RSP_WRITE_DONE;
      end
    end
  end

endmodule
