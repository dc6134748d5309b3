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
  logic [1:0]              p2_way;
  logic                    p2_victim_ok;
  logic [PLANE_W-1:0]      p2_plane;
  logic [META_W-1:0]       p2_meta;

  logic                    p3_valid;
  logic [3:0]              p3_kind;
  logic [SLICE_ADDR_W-1:0] p3_addr;
  logic [HOST_TAG_W-1:0]   p3_tag;
  logic [WBUF_IDX_W-1:0]   p3_wbuf;
  logic [VALUE_W-1:0]      p3_value;
  logic [QIDX_W-1:0]       p3_qidx;
  logic [ENTRY_IDX_W-1:0]  p3_id;
  logic [DICT_IDX_W-1:0]   p3_hash;
  logic                    p3_hit;
  logic [1:0]              p3_way;
  logic                    p3_victim_ok;
  logic [PLANE_W-1:0]      p3_plane;
  logic [META_W-1:0]       p3_meta;
  logic                    p3_busy;
  logic [DICT_IDX_W-1:0]   p3_dict_used;
  logic                    p3_adjacent;

  logic                    u_valid;
  logic [1:0]              u_way;
  logic [SET_W-1:0]        u_set;
  logic [PLANE_W-1:0]      u_plane;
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
  logic       read_block;
  logic       iop_conflict;
  logic       q_conflict;
  logic       new_conflict;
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

  // a replayed write holds its younger writes back for the cycle its result takes to reach the queue
  logic             squash_q;
  logic [SET_W-1:0] squash_set_q;

  assign hold_reload = squash_q;
  assign q_squash = squash_q & q_valid & is_host_write(q_kind) & (q_addr[LINE_W +: SET_W] == squash_set_q);

  // the update stage owns the SRAM port in its cycle
  assign read_block = sweep_busy | u_valid;
  assign iop_go = iop_valid & !read_block & !iop_conflict;
  assign q_go = q_valid & !iop_valid & !read_block & !q_conflict & !q_squash;
  assign new_go = new_valid & !iop_valid & !q_valid & !read_block & !new_conflict;
  assign iop_take = iop_go;
  assign q_take = q_go;
  assign new_take = new_go;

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
    end else begin
      l1_kind = K_READ;
      l1_addr = new_addr;
    end
  end

  assign l1_valid = iop_go | q_go | new_go;

  // plane and meta SRAMs, one of each per way
  // the set of the first waiting op is read whether or not it issues, so that the
  // SRAM pins wait for no hazard logic, and an op that does not issue ignores the data
  logic [PLANE_W-1:0] plane_rd [4];
  logic [META_W-1:0]  meta_rd  [4];
  logic [SET_W-1:0]   ram_addr;
  logic               ram_read;

  assign ram_read = iop_valid | q_valid | new_valid;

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
      p1_valid <= l1_valid & !kill0;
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
    end else begin
      p1_tag <= new_tag;
      p1_wbuf <= '0;
      p1_value <= '0;
      p1_qidx <= new_index;
      p1_id <= '0;
      p1_way <= '0;
    end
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
  logic [1:0] p1_sel_way;
  logic       snoop1;
  logic       install;
  logic [PLANE_W-1:0] plane_sel;
  logic [META_W-1:0]  meta_sel;

  assign held_set = p1_addr[LINE_W +: SET_W];
  assign p1_internal = (p1_kind == K_FILL) | (p1_kind == K_ACK) | (p1_kind == K_GRANT) | (p1_kind == K_FLUSH);

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      tag_hit[w] = meta_rd[w][META_VALID] & (meta_rd[w][META_TAG_LO +: VTAG_W] == p1_addr[SLICE_ADDR_W-1:TAG_LO]);
      eligible[w] = !held_ways[w] & !(meta_rd[w][META_VALID] & meta_rd[w][META_FILL_PENDING]);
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

  always_comb begin
    plane_sel = '0;
    meta_sel = '0;
    p1_sel_way = '0;
    for (int w = 0; w < 4; w++) begin
      plane_sel = plane_sel | (plane_rd[w] & {PLANE_W{p1_sel[w]}});
      meta_sel = meta_sel | (meta_rd[w] & {META_W{p1_sel[w]}});
      p1_sel_way = p1_sel_way | (2'(w) & {2{p1_sel[w]}});
    end
  end

  // whole-vector bypass
  assign snoop1 = u_valid & (u_set == p1_addr[LINE_W +: SET_W]);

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
    if (snoop1) begin
      p2_hit <= 1'b1;
      p2_way <= u_way;
      p2_plane <= u_plane;
      p2_meta <= u_meta;
    end else begin
      p2_hit <= p1_internal | hit_any;
      p2_way <= p1_sel_way;
      p2_plane <= plane_sel;
      p2_meta <= meta_sel;
    end
  end

  assign hash_value = p1_value;

  // stage 2
  logic               snoop2;
  logic               v2_hit;
  logic [1:0]         v2_way;
  logic [PLANE_W-1:0] v2_plane;
  logic [META_W-1:0]  v2_meta;
  logic [63:0]        p2_line_bit;

  assign snoop2 = u_valid & (u_set == p2_addr[LINE_W +: SET_W]);
  assign v2_hit = snoop2 | p2_hit;
  assign v2_way = snoop2 ? u_way : p2_way;
  assign v2_plane = snoop2 ? u_plane : p2_plane;
  assign v2_meta = snoop2 ? u_meta : p2_meta;
  assign p2_line_bit = 64'd1 << p2_addr[LINE_W-1:0];

  assign dict_lookup_valid = p2_valid & ((p2_kind == K_READ) | (p2_kind == K_REPEAT));
  assign dict_lookup_index = (p2_kind == K_READ) ? v2_meta[META_DICT_LO +: DICT_IDX_W] : p2_hash;
  assign dict_load_valid = p2_valid & (p2_kind == K_DICT);
  assign dict_load_index = p2_addr[DICT_IDX_W-1:0];
  assign dict_load_value = p2_value;
  assign busy_addr = p2_addr;

  logic [63:0] p3_line_bit;
  logic        p3_line_zero;
  logic        p3_line_pattern;
  logic        p3_pattern_free;
  logic        p3_hash_used;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p3_valid <= 1'b0;
    end else begin
      p3_valid <= p2_valid & !kill2;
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
    p3_hash <= p2_hash;
    p3_victim_ok <= p2_victim_ok;
    p3_hit <= v2_hit;
    p3_way <= v2_way;
    p3_plane <= v2_plane;
    p3_meta <= v2_meta;
    p3_dict_used <= dict_lookup_index;
    p3_line_bit <= p2_line_bit;
    p3_line_zero <= ~|(v2_plane[VALUE_W-1:0] & p2_line_bit);
    p3_line_pattern <= |(v2_plane[PLANE_W-1:VALUE_W] & p2_line_bit);
    p3_pattern_free <= ~|v2_plane[PLANE_W-1:VALUE_W];
    p3_hash_used <= v2_meta[META_DICT_VALID] & (v2_meta[META_DICT_LO +: DICT_IDX_W] == p2_hash);
    p3_busy <= busy | (alloc_now & (p3_addr == p2_addr));
    p3_adjacent <= write_u & (p3_addr[LINE_W +: SET_W] == p2_addr[LINE_W +: SET_W]);
  end

  // stage 3: decision
  // an op right behind a write of its set takes the written vector, and the
  // inputs for its line are worked out again from it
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
  logic rd_real_ok;
  logic w_zero_ok;
  logic w_pattern_ok;
  logic w_real_ok;
  logic dict_ok;
  logic flushcmd_ok;
  logic flush_op;
  logic flush_dirty;
  logic flush_last;
  logic flush_wb;
  logic rd_complete;
  logic wr_complete;
  logic rd_replay;
  logic wr_replay;
  logic chunk_needed;
  logic send_rsp;

  assign v3_hit = p3_adjacent | p3_hit;
  assign v3_way = p3_adjacent ? u_way : p3_way;
  assign v3_plane = p3_adjacent ? u_plane : p3_plane;
  assign v3_meta = p3_adjacent ? u_meta : p3_meta;

  always_comb begin
    if (p3_adjacent) begin
      line_zero = ~|(u_plane[VALUE_W-1:0] & p3_line_bit);
      line_pattern = |(u_plane[PLANE_W-1:VALUE_W] & p3_line_bit);
      pattern_free = ~|u_plane[PLANE_W-1:VALUE_W];
      hash_used = u_meta[META_DICT_VALID] & (u_meta[META_DICT_LO +: DICT_IDX_W] == p3_hash);
      dict_current = u_meta[META_DICT_LO +: DICT_IDX_W] == p3_dict_used;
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

  assign rd_elided_ok = (rd_zero | rd_pattern) & credit_ok;
  assign rd_real_ok = rd_real & put_free_valid;
  assign w_zero_ok = go & (p3_kind == K_ZERO) & credit_ok;
  assign w_pattern_ok = w_pattern & credit_ok;
  assign w_real_ok = w_real & credit_ok & put_free_valid;
  assign dict_ok = p3_valid & (p3_kind == K_DICT);
  assign flushcmd_ok = p3_valid & (p3_kind == K_FLUSHCMD) & !flush_active;

  // flush: write back a dirty way and clear its dirty bit
  assign flush_op = p3_valid & (p3_kind == K_FLUSH);
  assign flush_dirty = victim_dirty & !v3_meta[META_FILL_PENDING];
  assign flush_last = (&p3_addr[LINE_W +: SET_W]) & (&p3_way);
  assign flush_wb = flush_op & flush_dirty & wb_ready & !victim_wb_match;
  assign flush_step = flush_op & (!flush_dirty | flush_wb) & (!flush_last | credit_ok);
  assign flush_retry = flush_op & !flush_step;

  assign rd_complete = rd_elided_ok | rd_real_ok;
  assign wr_complete = w_zero_ok | w_pattern_ok | w_real_ok | dict_ok | flushcmd_ok;
  assign rd_replay = p3_valid & (p3_kind == K_READ) & !rd_complete;
  assign wr_replay = p3_valid & ((p3_kind == K_ZERO) | (p3_kind == K_REAL) | (p3_kind == K_REPEAT) | (p3_kind == K_FLUSHCMD)) & !wr_complete;

  // a replayed write takes the younger writes of its set back to the queue, to keep page order
  assign squash = wr_replay & (p3_kind != K_FLUSHCMD);
  assign kill2 = squash & p2_valid & is_host_write(p2_kind) & (p2_addr[LINE_W +: SET_W] == p3_addr[LINE_W +: SET_W]);
  assign kill1 = squash & p1_valid & is_host_write(p1_kind) & (p1_addr[LINE_W +: SET_W] == p3_addr[LINE_W +: SET_W]);
  assign kill0 = squash & q_go & is_host_write(q_kind) & (q_addr[LINE_W +: SET_W] == p3_addr[LINE_W +: SET_W]);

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
    rd_done_d = '0;
    rd_unissue_d = '0;
    wr_done_d = '0;
    wr_unissue_d = '0;
    rd_done_d[p3_qidx] = rd_complete;
    rd_unissue_d[p3_qidx] = rd_replay;
    wr_done_d[p3_qidx] = wr_complete;
    wr_unissue_d[p3_qidx] = wr_replay;
    if (kill2) begin
      wr_unissue_d[p2_qidx] = 1'b1;
    end
    if (kill1) begin
      wr_unissue_d[p1_qidx] = 1'b1;
    end
    if (kill0) begin
      wr_unissue_d[q_index] = 1'b1;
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
  logic               u_valid_d;
  logic [PLANE_W-1:0] u_plane_d;
  logic [META_W-1:0]  u_meta_d;

  assign chunk_needed = w_real_ok & !v3_meta[META_CHUNK_VALID] & !v3_meta[META_CHUNK_REQUESTED];

  always_comb begin
    u_plane_d = v3_plane;
    u_meta_d = v3_meta;
    if (install) begin
      u_plane_d = '0;
      u_meta_d = '0;
      u_meta_d[META_VALID] = 1'b1;
      u_meta_d[META_FILL_PENDING] = 1'b1;
      u_meta_d[META_TAG_LO +: VTAG_W] = p3_addr[SLICE_ADDR_W-1:TAG_LO];
    end else if (p3_kind == K_FILL) begin
      u_plane_d = fill_plane;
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
      // zero write, pattern write, or a media acknowledge that makes the line real
      u_meta_d[META_DIRTY] = 1'b1;
      if (p3_kind == K_ZERO) begin
        u_plane_d[VALUE_W-1:0] = v3_plane[VALUE_W-1:0] & ~p3_line_bit;
      end else begin
        u_plane_d[VALUE_W-1:0] = v3_plane[VALUE_W-1:0] | p3_line_bit;
      end
      if (p3_kind == K_REPEAT) begin
        u_plane_d[PLANE_W-1:VALUE_W] = v3_plane[PLANE_W-1:VALUE_W] | p3_line_bit;
        u_meta_d[META_DICT_VALID] = 1'b1;
        u_meta_d[META_DICT_LO +: DICT_IDX_W] = p3_hash;
      end else begin
        u_plane_d[PLANE_W-1:VALUE_W] = v3_plane[PLANE_W-1:VALUE_W] & ~p3_line_bit;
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
    .WIDTH(PLANE_W + META_W)
  ) u_update (
    .clk(clk),
    .enable(p3_valid),
    .test_enable(scan_en),
    .d({u_plane_d, u_meta_d}),
    .q({u_plane, u_meta})
  );

  // table allocation
  assign alloc_now = rd_real_ok | w_real_ok;
  assign alloc_prepare = p3_valid & ((p3_kind == K_READ) | (p3_kind == K_REAL) | (p3_kind == K_REPEAT));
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

  assign ack_done = p3_valid & (p3_kind == K_ACK);
  assign grant_done = p3_valid & (p3_kind == K_GRANT);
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
  assign fill_slot = p3_id;
  assign flush_start = flushcmd_ok;

  // response register at the pins
  assign send_rsp = rd_elided_ok | w_zero_ok | w_pattern_ok | w_real_ok | (flush_step & flush_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      credit_q <= '0;
    end else begin
      rsp_valid <= send_rsp;
      credit_q <= credit_q + CREDIT_W'(rsp_credit) - CREDIT_W'(send_rsp);
    end
  end

  always_ff @(posedge clk) begin
    if (p3_valid) begin
      rsp_tag <= p3_tag;
      rsp_value <= dict_value;
      if (flush_op) begin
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
