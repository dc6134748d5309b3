module zle_top
  import zle_pkg::*;
(
  input  logic                   ref_clk,
  input  logic                   rst_n,
  input  logic                   hclk,
  input  logic                   hresetn,
  output logic                   core_clk_out,
  output logic                   core_rst_n_out,
  input  logic                   scan_mode,
  input  logic                   scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out,

  input  logic                   host_rd_valid,
  output logic                   host_rd_ready,
  input  logic [LINE_ADDR_W-1:0] host_rd_addr,
  input  logic [HOST_TAG_W-1:0]  host_rd_tag,
  input  logic                   host_wr_valid,
  output logic                   host_wr_ready,
  input  logic [LINE_ADDR_W-1:0] host_wr_addr,
  input  logic [HOST_TAG_W-1:0]  host_wr_tag,
  input  logic [DATA_W-1:0]      host_wr_data,
  output logic                   host_rsp_valid,
  input  logic                   host_rsp_ready,
  output logic [HOST_TAG_W-1:0]  host_rsp_tag,
  output logic [DATA_W-1:0]      host_rsp_data,
  output logic                   host_cmp_valid,
  input  logic                   host_cmp_ready,
  output logic [HOST_TAG_W-1:0]  host_cmp_tag,

  output logic                   media0_req_valid,
  output logic                   media0_req_write,
  output logic [LINE_ADDR_W-1:0] media0_req_addr,
  output logic [MEDIA_TAG_W-1:0] media0_req_tag,
  output logic [DATA_W-1:0]      media0_req_data,
  input  logic                   media0_req_credit,
  input  logic                   media0_rsp_valid,
  output logic                   media0_rsp_ready,
  input  logic [MEDIA_TAG_W-1:0] media0_rsp_tag,
  input  logic [DATA_W-1:0]      media0_rsp_data,

  output logic                   media1_req_valid,
  output logic                   media1_req_write,
  output logic [LINE_ADDR_W-1:0] media1_req_addr,
  output logic [MEDIA_TAG_W-1:0] media1_req_tag,
  output logic [DATA_W-1:0]      media1_req_data,
  input  logic                   media1_req_credit,
  input  logic                   media1_rsp_valid,
  output logic                   media1_rsp_ready,
  input  logic [MEDIA_TAG_W-1:0] media1_rsp_tag,
  input  logic [DATA_W-1:0]      media1_rsp_data,

  input  logic                   ahb_hsel,
  input  logic [11:0]            ahb_haddr,
  input  logic [1:0]             ahb_htrans,
  input  logic                   ahb_hwrite,
  input  logic [2:0]             ahb_hsize,
  input  logic [31:0]            ahb_hwdata,
  input  logic                   ahb_hready,
  output logic                   ahb_hreadyout,
  output logic                   ahb_hresp,
  output logic [31:0]            ahb_hrdata
);

  localparam int MREQ_ADDR_W = CHUNK_W + LINE_W;
  localparam int TOP_CHAIN_LO = SLICES * SCAN_CHAINS_SLICE;

  // clocks and resets
  logic core_clk;
  logic core_rst_n;
  logic fabric_rst_n;
  logic cfg_rst_n;
  logic pll_lock;
  logic [7:0] pll_cfg;
  logic core_hold;
  logic [SLICES-1:0] slice_rst_n;
  logic ingress_rst_n;
  logic dist_rst_n;
  logic merge_rst_n;
  logic expand_rst_n;
  logic alloc_rst_n;
  logic [1:0] host_port_rst_n;
  logic media_port_rst_n;
  logic reset_root_n;
  logic hub_rst_n;
  logic west_rst_n;
  logic east_rst_n;
  logic south_rst_n;
  logic merge_east_rst_n;
  logic wbuf_rst_n;
  logic regs_rst_n;

  // registers
  logic host_enable;
  logic [PAGE_W-1:0] vt_base;
  logic [PAGE_W-1:0] chunk_base;
  logic [PAGE_W-1:0] vt_pages;
  logic flush_start;
  logic clear_start;
  logic sweep_busy;
  logic flush_busy;
  logic clear_busy;
  logic idle;
  logic dict_load_valid;
  logic dict_load_ready;
  logic [DICT_IDX_W-1:0] dict_load_index;
  logic [VALUE_W-1:0] dict_load_value;
  logic free_push_valid;
  logic [CHUNK_W-1:0] free_push_chunk;
  logic [6:0] free_count;

  // ingress to distribution
  logic lane_rd_valid;
  logic [LINE_ADDR_W-1:0] lane_rd_addr;
  logic [HOST_TAG_W-1:0] lane_rd_tag;
  logic lane_rd_credit;
  logic lane_wr_valid;
  logic [2:0] lane_wr_op;
  logic [LINE_ADDR_W-1:0] lane_wr_addr;
  logic [HOST_TAG_W-1:0] lane_wr_tag;
  logic [WBUF_IDX_W-1:0] lane_wr_entry;
  logic [VALUE_W-1:0] lane_wr_value;
  logic [1:0] lane_wr_credit;
  logic rsp_done;
  logic cmp_done;

  // write buffer
  logic wbuf_write_valid;
  logic [WBUF_IDX_W-1:0] wbuf_write_entry;
  logic [DATA_W-1:0] wbuf_write_data;
  logic [1:0][WBUF_IDX_W-1:0] wbuf_read_entry;
  logic [1:0][DATA_W-1:0] wbuf_read_data;
  logic [1:0] wbuf_free_valid;
  logic [1:0][WBUF_IDX_W-1:0] wbuf_free_entry;

  // responses toward the host
  logic el_valid;
  logic el_pattern;
  logic [HOST_TAG_W-1:0] el_tag;
  logic [VALUE_W-1:0] el_value;
  logic el_credit;
  logic md_valid;
  logic [HOST_TAG_W-1:0] md_tag;
  logic [DATA_W-1:0] md_data;
  logic md_credit;

  // slice lanes
  logic [SLICES-1:0] slice_rd_valid;
  logic [SLICES-1:0][SLICE_ADDR_W-1:0] slice_rd_addr;
  logic [SLICES-1:0][HOST_TAG_W-1:0] slice_rd_tag;
  logic [SLICES-1:0] slice_rd_credit;
  logic [SLICES-1:0] slice_wr_valid;
  logic [SLICES-1:0][2:0] slice_wr_op;
  logic [SLICES-1:0][VALUE_W-1:0] slice_wr_payload;
  logic [SLICES-1:0] slice_wr_credit;
  logic [SLICES-1:0] slice_rsp_valid;
  logic [SLICES-1:0][1:0] slice_rsp_kind;
  logic [SLICES-1:0][HOST_TAG_W-1:0] slice_rsp_tag;
  logic [SLICES-1:0][VALUE_W-1:0] slice_rsp_value;
  logic [SLICES-1:0] slice_rsp_credit;
  logic [SLICES-1:0] mreq_valid;
  logic [SLICES-1:0][2:0] mreq_kind;
  logic [SLICES-1:0][MREQ_ADDR_W-1:0] mreq_addr;
  logic [SLICES-1:0][ID_W-1:0] mreq_id;
  logic [SLICES-1:0][VALUE_W-1:0] mreq_data;
  logic [SLICES-1:0] mreq_credit;
  logic [SLICES-1:0] mrsp_valid;
  logic [SLICES-1:0][2:0] mrsp_kind;
  logic [SLICES-1:0][ID_W-1:0] mrsp_id;
  logic [SLICES-1:0][VALUE_W-1:0] mrsp_data;

  // allocator
  logic [SLICES-1:0] chunk_req_valid;
  logic [SLICES*ID_W-1:0] chunk_req_id;
  logic chunk_grant_valid;
  logic [SLICE_SEL_W-1:0] chunk_grant_slice;
  logic [ID_W-1:0] chunk_grant_id;
  logic [CHUNK_W-1:0] chunk_grant_chunk;
  logic chunk_grant_ready;

  // handshakes before the port gates
  logic rd_ready;
  logic wr_ready;
  logic rsp_valid;
  logic cmp_valid;

  // media ports
  logic [1:0] media_req_valid;
  logic [1:0] media_req_write;
  logic [1:0][LINE_ADDR_W-1:0] media_req_addr;
  logic [1:0][MEDIA_TAG_W-1:0] media_req_tag;
  logic [1:0][DATA_W-1:0] media_req_data;
  logic [1:0] media_rsp_ready;

  zle_clkgen u_clkgen (
    .ref_clk(ref_clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .scan_mode(scan_mode),
    .pll_cfg(pll_cfg),
    .core_hold(core_hold),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fabric_rst_n(fabric_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .pll_lock(pll_lock),
    .core_clk_out(core_clk_out)
  );

  // core reset distribution
  // The synchronizer in zle_clkgen asserts the core reset at once and releases it on the
  // core clock. Three register stages carry it: the root beside the synchronizer, one stage
  // for each region of the die and one beside each unit, each slice and each pin edge.
  // Each stage is cleared by the stage before it, the root by the synchronizer, so a reset
  // reaches every stage at once, and all of them hold it from power-on while the core clock
  // is still gated. Each stage is released one edge after the stage before it, so every
  // path has the same depth, all units leave reset on the same edge and no credit reaches a
  // unit still in reset. The synchronizer's output then reaches only the root, and each
  // release travels one stage a cycle, as the data of a pipeline would.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reset_root_n <= 1'b0;
    end else begin
      reset_root_n <= 1'b1;
    end
  end

  always_ff @(posedge core_clk or negedge reset_root_n) begin
    if (!reset_root_n) begin
      hub_rst_n <= 1'b0;
      west_rst_n <= 1'b0;
      east_rst_n <= 1'b0;
      south_rst_n <= 1'b0;
    end else begin
      hub_rst_n <= 1'b1;
      west_rst_n <= 1'b1;
      east_rst_n <= 1'b1;
      south_rst_n <= 1'b1;
    end
  end

  // hub
  always_ff @(posedge core_clk or negedge hub_rst_n) begin
    if (!hub_rst_n) begin
      slice_rst_n <= '0;
      dist_rst_n <= 1'b0;
      alloc_rst_n <= 1'b0;
      merge_rst_n <= 1'b0;
    end else begin
      slice_rst_n <= '1;
      dist_rst_n <= 1'b1;
      alloc_rst_n <= 1'b1;
      merge_rst_n <= 1'b1;
    end
  end

  // west
  always_ff @(posedge core_clk or negedge west_rst_n) begin
    if (!west_rst_n) begin
      ingress_rst_n <= 1'b0;
      expand_rst_n <= 1'b0;
      host_port_rst_n <= '0;
    end else begin
      ingress_rst_n <= 1'b1;
      expand_rst_n <= 1'b1;
      host_port_rst_n <= '1;
    end
  end

  // east
  always_ff @(posedge core_clk or negedge east_rst_n) begin
    if (!east_rst_n) begin
      merge_east_rst_n <= 1'b0;
      wbuf_rst_n <= 1'b0;
      media_port_rst_n <= 1'b0;
    end else begin
      merge_east_rst_n <= 1'b1;
      wbuf_rst_n <= 1'b1;
      media_port_rst_n <= 1'b1;
    end
  end

  // south
  always_ff @(posedge core_clk or negedge south_rst_n) begin
    if (!south_rst_n) begin
      regs_rst_n <= 1'b0;
      core_rst_n_out <= 1'b0;
    end else begin
      regs_rst_n <= 1'b1;
      core_rst_n_out <= 1'b1;
    end
  end

  zle_regs u_regs (
    .hclk(hclk),
    .hresetn(hresetn),
    .fabric_rst_n(fabric_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .pll_cfg(pll_cfg),
    .core_hold(core_hold),
    .pll_lock(pll_lock),
    .core_clk(core_clk),
    .regs_rst_n(regs_rst_n),
    .host_enable(host_enable),
    .vt_base(vt_base),
    .chunk_base(chunk_base),
    .vt_pages(vt_pages),
    .flush_start(flush_start),
    .clear_start(clear_start),
    .sweep_busy(sweep_busy),
    .flush_busy(flush_busy),
    .clear_busy(clear_busy),
    .idle(idle),
    .dict_load_valid(dict_load_valid),
    .dict_load_ready(dict_load_ready),
    .dict_load_index(dict_load_index),
    .dict_load_value(dict_load_value),
    .free_push_valid(free_push_valid),
    .free_push_chunk(free_push_chunk),
    .free_count(free_count)
  );

  zle_ingress u_ingress (
    .clk(core_clk),
    .rst_n(ingress_rst_n),
    .scan_en(scan_en),
    .host_enable(host_enable),
    .host_rd_valid(host_rd_valid),
    .host_rd_ready(rd_ready),
    .host_rd_addr(host_rd_addr),
    .host_rd_tag(host_rd_tag),
    .host_wr_valid(host_wr_valid),
    .host_wr_ready(wr_ready),
    .host_wr_addr(host_wr_addr),
    .host_wr_tag(host_wr_tag),
    .host_wr_data(host_wr_data),
    .rd_valid(lane_rd_valid),
    .rd_addr(lane_rd_addr),
    .rd_tag(lane_rd_tag),
    .rd_credit(lane_rd_credit),
    .wr_valid(lane_wr_valid),
    .wr_op(lane_wr_op),
    .wr_addr(lane_wr_addr),
    .wr_tag(lane_wr_tag),
    .wr_entry(lane_wr_entry),
    .wr_value(lane_wr_value),
    .wr_credit(lane_wr_credit),
    .wbuf_write_valid(wbuf_write_valid),
    .wbuf_write_entry(wbuf_write_entry),
    .wbuf_write_data(wbuf_write_data),
    .wbuf_free_valid(wbuf_free_valid),
    .wbuf_free_entry(wbuf_free_entry),
    .rsp_done(rsp_done),
    .cmp_done(cmp_done),
    .idle(idle)
  );

  zle_dist u_dist (
    .clk(core_clk),
    .rst_n(dist_rst_n),
    .in_rd_valid(lane_rd_valid),
    .in_rd_addr(lane_rd_addr),
    .in_rd_tag(lane_rd_tag),
    .in_rd_credit(lane_rd_credit),
    .in_wr_valid(lane_wr_valid),
    .in_wr_op(lane_wr_op),
    .in_wr_addr(lane_wr_addr),
    .in_wr_tag(lane_wr_tag),
    .in_wr_entry(lane_wr_entry),
    .in_wr_value(lane_wr_value),
    .in_wr_credit(lane_wr_credit),
    .slice_rd_valid(slice_rd_valid),
    .slice_rd_addr(slice_rd_addr),
    .slice_rd_tag(slice_rd_tag),
    .slice_rd_credit(slice_rd_credit),
    .slice_wr_valid(slice_wr_valid),
    .slice_wr_op(slice_wr_op),
    .slice_wr_payload(slice_wr_payload),
    .slice_wr_credit(slice_wr_credit),
    .slice_rsp_valid(slice_rsp_valid),
    .slice_rsp_kind(slice_rsp_kind),
    .slice_rsp_tag(slice_rsp_tag),
    .slice_rsp_value(slice_rsp_value),
    .slice_rsp_credit(slice_rsp_credit),
    .dict_load_valid(dict_load_valid),
    .dict_load_ready(dict_load_ready),
    .dict_load_index(dict_load_index),
    .dict_load_value(dict_load_value),
    .flush_start(flush_start),
    .flush_busy(flush_busy),
    .sweep_busy(sweep_busy),
    .el_valid(el_valid),
    .el_pattern(el_pattern),
    .el_tag(el_tag),
    .el_value(el_value),
    .el_credit(el_credit),
    .host_cmp_valid(cmp_valid),
    .host_cmp_ready(host_cmp_ready),
    .host_cmp_tag(host_cmp_tag),
    .cmp_done(cmp_done)
  );

  zle_wbuf u_wbuf (
    .clk(core_clk),
    .rst_n(wbuf_rst_n),
    .scan_en(scan_en),
    .write_valid(wbuf_write_valid),
    .write_entry(wbuf_write_entry),
    .write_data(wbuf_write_data),
    .read_entry(wbuf_read_entry),
    .read_data(wbuf_read_data)
  );

  zle_merge u_merge (
    .clk(core_clk),
    .rst_n(merge_rst_n),
    .east_rst_n(merge_east_rst_n),
    .scan_en(scan_en),
    .vt_base(vt_base),
    .chunk_base(chunk_base),
    .vt_pages(vt_pages),
    .clear_start(clear_start),
    .clear_busy(clear_busy),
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
    .chunk_req_valid(chunk_req_valid),
    .chunk_req_id(chunk_req_id),
    .chunk_grant_valid(chunk_grant_valid),
    .chunk_grant_slice(chunk_grant_slice),
    .chunk_grant_id(chunk_grant_id),
    .chunk_grant_chunk(chunk_grant_chunk),
    .chunk_grant_ready(chunk_grant_ready),
    .wbuf_read_entry(wbuf_read_entry),
    .wbuf_read_data(wbuf_read_data),
    .wbuf_free_valid(wbuf_free_valid),
    .wbuf_free_entry(wbuf_free_entry),
    .md_valid(md_valid),
    .md_tag(md_tag),
    .md_data(md_data),
    .md_credit(md_credit),
    .media_req_valid(media_req_valid),
    .media_req_write(media_req_write),
    .media_req_addr(media_req_addr),
    .media_req_tag(media_req_tag),
    .media_req_data(media_req_data),
    .media_req_credit({media1_req_credit, media0_req_credit}),
    .media_rsp_valid({media1_rsp_valid, media0_rsp_valid}),
    .media_rsp_ready(media_rsp_ready),
    .media_rsp_tag({media1_rsp_tag, media0_rsp_tag}),
    .media_rsp_data({media1_rsp_data, media0_rsp_data})
  );

  zle_alloc u_alloc (
    .clk(core_clk),
    .rst_n(alloc_rst_n),
    .push_valid(free_push_valid),
    .push_chunk(free_push_chunk),
    .count(free_count),
    .req_valid(chunk_req_valid),
    .req_id(chunk_req_id),
    .grant_valid(chunk_grant_valid),
    .grant_slice(chunk_grant_slice),
    .grant_id(chunk_grant_id),
    .grant_chunk(chunk_grant_chunk),
    .grant_ready(chunk_grant_ready)
  );

  zle_expand u_expand (
    .clk(core_clk),
    .rst_n(expand_rst_n),
    .scan_en(scan_en),
    .el_valid(el_valid),
    .el_pattern(el_pattern),
    .el_tag(el_tag),
    .el_value(el_value),
    .el_credit(el_credit),
    .md_valid(md_valid),
    .md_tag(md_tag),
    .md_data(md_data),
    .md_credit(md_credit),
    .host_rsp_valid(rsp_valid),
    .host_rsp_ready(host_rsp_ready),
    .host_rsp_tag(host_rsp_tag),
    .host_rsp_data(host_rsp_data),
    .rsp_done(rsp_done)
  );

  // handshakes are held low while their side is in reset
  // The response pins stand beside the response data, away from the other host
  // handshakes, so they take a reset stage of their own.
  assign host_rd_ready = rd_ready & host_port_rst_n[0];
  assign host_wr_ready = wr_ready & host_port_rst_n[0];
  assign host_rsp_valid = rsp_valid & host_port_rst_n[1];
  assign host_cmp_valid = cmp_valid & host_port_rst_n[0];

  // media ports
  assign media0_req_valid = media_req_valid[0] & media_port_rst_n;
  assign media0_req_write = media_req_write[0];
  assign media0_req_addr = media_req_addr[0];
  assign media0_req_tag = media_req_tag[0];
  assign media0_req_data = media_req_data[0];
  assign media0_rsp_ready = media_rsp_ready[0] & media_port_rst_n;
  assign media1_req_valid = media_req_valid[1] & media_port_rst_n;
  assign media1_req_write = media_req_write[1];
  assign media1_req_addr = media_req_addr[1];
  assign media1_req_tag = media_req_tag[1];
  assign media1_req_data = media_req_data[1];
  assign media1_rsp_ready = media_rsp_ready[1] & media_port_rst_n;

  // slices, whose scan ports are wired straight to their chains
  zle_slice u_slice_0 (
    .clk(core_clk),
    .rst_n(slice_rst_n[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0]),
    .rd_valid(slice_rd_valid[0]),
    .rd_addr(slice_rd_addr[0]),
    .rd_tag(slice_rd_tag[0]),
    .rd_credit(slice_rd_credit[0]),
    .wr_valid(slice_wr_valid[0]),
    .wr_op(slice_wr_op[0]),
    .wr_payload(slice_wr_payload[0]),
    .wr_credit(slice_wr_credit[0]),
    .rsp_valid(slice_rsp_valid[0]),
    .rsp_kind(slice_rsp_kind[0]),
    .rsp_tag(slice_rsp_tag[0]),
    .rsp_value(slice_rsp_value[0]),
    .rsp_credit(slice_rsp_credit[0]),
    .mreq_valid(mreq_valid[0]),
    .mreq_kind(mreq_kind[0]),
    .mreq_addr(mreq_addr[0]),
    .mreq_id(mreq_id[0]),
    .mreq_data(mreq_data[0]),
    .mreq_credit(mreq_credit[0]),
    .mrsp_valid(mrsp_valid[0]),
    .mrsp_kind(mrsp_kind[0]),
    .mrsp_id(mrsp_id[0]),
    .mrsp_data(mrsp_data[0])
  );

  zle_slice u_slice_1 (
    .clk(core_clk),
    .rst_n(slice_rst_n[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4]),
    .rd_valid(slice_rd_valid[1]),
    .rd_addr(slice_rd_addr[1]),
    .rd_tag(slice_rd_tag[1]),
    .rd_credit(slice_rd_credit[1]),
    .wr_valid(slice_wr_valid[1]),
    .wr_op(slice_wr_op[1]),
    .wr_payload(slice_wr_payload[1]),
    .wr_credit(slice_wr_credit[1]),
    .rsp_valid(slice_rsp_valid[1]),
    .rsp_kind(slice_rsp_kind[1]),
    .rsp_tag(slice_rsp_tag[1]),
    .rsp_value(slice_rsp_value[1]),
    .rsp_credit(slice_rsp_credit[1]),
    .mreq_valid(mreq_valid[1]),
    .mreq_kind(mreq_kind[1]),
    .mreq_addr(mreq_addr[1]),
    .mreq_id(mreq_id[1]),
    .mreq_data(mreq_data[1]),
    .mreq_credit(mreq_credit[1]),
    .mrsp_valid(mrsp_valid[1]),
    .mrsp_kind(mrsp_kind[1]),
    .mrsp_id(mrsp_id[1]),
    .mrsp_data(mrsp_data[1])
  );

  zle_slice u_slice_2 (
    .clk(core_clk),
    .rst_n(slice_rst_n[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8]),
    .rd_valid(slice_rd_valid[2]),
    .rd_addr(slice_rd_addr[2]),
    .rd_tag(slice_rd_tag[2]),
    .rd_credit(slice_rd_credit[2]),
    .wr_valid(slice_wr_valid[2]),
    .wr_op(slice_wr_op[2]),
    .wr_payload(slice_wr_payload[2]),
    .wr_credit(slice_wr_credit[2]),
    .rsp_valid(slice_rsp_valid[2]),
    .rsp_kind(slice_rsp_kind[2]),
    .rsp_tag(slice_rsp_tag[2]),
    .rsp_value(slice_rsp_value[2]),
    .rsp_credit(slice_rsp_credit[2]),
    .mreq_valid(mreq_valid[2]),
    .mreq_kind(mreq_kind[2]),
    .mreq_addr(mreq_addr[2]),
    .mreq_id(mreq_id[2]),
    .mreq_data(mreq_data[2]),
    .mreq_credit(mreq_credit[2]),
    .mrsp_valid(mrsp_valid[2]),
    .mrsp_kind(mrsp_kind[2]),
    .mrsp_id(mrsp_id[2]),
    .mrsp_data(mrsp_data[2])
  );

  zle_slice u_slice_3 (
    .clk(core_clk),
    .rst_n(slice_rst_n[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12]),
    .rd_valid(slice_rd_valid[3]),
    .rd_addr(slice_rd_addr[3]),
    .rd_tag(slice_rd_tag[3]),
    .rd_credit(slice_rd_credit[3]),
    .wr_valid(slice_wr_valid[3]),
    .wr_op(slice_wr_op[3]),
    .wr_payload(slice_wr_payload[3]),
    .wr_credit(slice_wr_credit[3]),
    .rsp_valid(slice_rsp_valid[3]),
    .rsp_kind(slice_rsp_kind[3]),
    .rsp_tag(slice_rsp_tag[3]),
    .rsp_value(slice_rsp_value[3]),
    .rsp_credit(slice_rsp_credit[3]),
    .mreq_valid(mreq_valid[3]),
    .mreq_kind(mreq_kind[3]),
    .mreq_addr(mreq_addr[3]),
    .mreq_id(mreq_id[3]),
    .mreq_data(mreq_data[3]),
    .mreq_credit(mreq_credit[3]),
    .mrsp_valid(mrsp_valid[3]),
    .mrsp_kind(mrsp_kind[3]),
    .mrsp_id(mrsp_id[3]),
    .mrsp_data(mrsp_data[3])
  );

  zle_slice u_slice_4 (
    .clk(core_clk),
    .rst_n(slice_rst_n[4]),
    .scan_en(scan_en),
    .scan_in(scan_in[19:16]),
    .scan_out(scan_out[19:16]),
    .rd_valid(slice_rd_valid[4]),
    .rd_addr(slice_rd_addr[4]),
    .rd_tag(slice_rd_tag[4]),
    .rd_credit(slice_rd_credit[4]),
    .wr_valid(slice_wr_valid[4]),
    .wr_op(slice_wr_op[4]),
    .wr_payload(slice_wr_payload[4]),
    .wr_credit(slice_wr_credit[4]),
    .rsp_valid(slice_rsp_valid[4]),
    .rsp_kind(slice_rsp_kind[4]),
    .rsp_tag(slice_rsp_tag[4]),
    .rsp_value(slice_rsp_value[4]),
    .rsp_credit(slice_rsp_credit[4]),
    .mreq_valid(mreq_valid[4]),
    .mreq_kind(mreq_kind[4]),
    .mreq_addr(mreq_addr[4]),
    .mreq_id(mreq_id[4]),
    .mreq_data(mreq_data[4]),
    .mreq_credit(mreq_credit[4]),
    .mrsp_valid(mrsp_valid[4]),
    .mrsp_kind(mrsp_kind[4]),
    .mrsp_id(mrsp_id[4]),
    .mrsp_data(mrsp_data[4])
  );

  zle_slice u_slice_5 (
    .clk(core_clk),
    .rst_n(slice_rst_n[5]),
    .scan_en(scan_en),
    .scan_in(scan_in[23:20]),
    .scan_out(scan_out[23:20]),
    .rd_valid(slice_rd_valid[5]),
    .rd_addr(slice_rd_addr[5]),
    .rd_tag(slice_rd_tag[5]),
    .rd_credit(slice_rd_credit[5]),
    .wr_valid(slice_wr_valid[5]),
    .wr_op(slice_wr_op[5]),
    .wr_payload(slice_wr_payload[5]),
    .wr_credit(slice_wr_credit[5]),
    .rsp_valid(slice_rsp_valid[5]),
    .rsp_kind(slice_rsp_kind[5]),
    .rsp_tag(slice_rsp_tag[5]),
    .rsp_value(slice_rsp_value[5]),
    .rsp_credit(slice_rsp_credit[5]),
    .mreq_valid(mreq_valid[5]),
    .mreq_kind(mreq_kind[5]),
    .mreq_addr(mreq_addr[5]),
    .mreq_id(mreq_id[5]),
    .mreq_data(mreq_data[5]),
    .mreq_credit(mreq_credit[5]),
    .mrsp_valid(mrsp_valid[5]),
    .mrsp_kind(mrsp_kind[5]),
    .mrsp_id(mrsp_id[5]),
    .mrsp_data(mrsp_data[5])
  );

  zle_slice u_slice_6 (
    .clk(core_clk),
    .rst_n(slice_rst_n[6]),
    .scan_en(scan_en),
    .scan_in(scan_in[27:24]),
    .scan_out(scan_out[27:24]),
    .rd_valid(slice_rd_valid[6]),
    .rd_addr(slice_rd_addr[6]),
    .rd_tag(slice_rd_tag[6]),
    .rd_credit(slice_rd_credit[6]),
    .wr_valid(slice_wr_valid[6]),
    .wr_op(slice_wr_op[6]),
    .wr_payload(slice_wr_payload[6]),
    .wr_credit(slice_wr_credit[6]),
    .rsp_valid(slice_rsp_valid[6]),
    .rsp_kind(slice_rsp_kind[6]),
    .rsp_tag(slice_rsp_tag[6]),
    .rsp_value(slice_rsp_value[6]),
    .rsp_credit(slice_rsp_credit[6]),
    .mreq_valid(mreq_valid[6]),
    .mreq_kind(mreq_kind[6]),
    .mreq_addr(mreq_addr[6]),
    .mreq_id(mreq_id[6]),
    .mreq_data(mreq_data[6]),
    .mreq_credit(mreq_credit[6]),
    .mrsp_valid(mrsp_valid[6]),
    .mrsp_kind(mrsp_kind[6]),
    .mrsp_id(mrsp_id[6]),
    .mrsp_data(mrsp_data[6])
  );

  zle_slice u_slice_7 (
    .clk(core_clk),
    .rst_n(slice_rst_n[7]),
    .scan_en(scan_en),
    .scan_in(scan_in[31:28]),
    .scan_out(scan_out[31:28]),
    .rd_valid(slice_rd_valid[7]),
    .rd_addr(slice_rd_addr[7]),
    .rd_tag(slice_rd_tag[7]),
    .rd_credit(slice_rd_credit[7]),
    .wr_valid(slice_wr_valid[7]),
    .wr_op(slice_wr_op[7]),
    .wr_payload(slice_wr_payload[7]),
    .wr_credit(slice_wr_credit[7]),
    .rsp_valid(slice_rsp_valid[7]),
    .rsp_kind(slice_rsp_kind[7]),
    .rsp_tag(slice_rsp_tag[7]),
    .rsp_value(slice_rsp_value[7]),
    .rsp_credit(slice_rsp_credit[7]),
    .mreq_valid(mreq_valid[7]),
    .mreq_kind(mreq_kind[7]),
    .mreq_addr(mreq_addr[7]),
    .mreq_id(mreq_id[7]),
    .mreq_data(mreq_data[7]),
    .mreq_credit(mreq_credit[7]),
    .mrsp_valid(mrsp_valid[7]),
    .mrsp_kind(mrsp_kind[7]),
    .mrsp_id(mrsp_id[7]),
    .mrsp_data(mrsp_data[7])
  );

  // the top's own chains are stitched after synthesis
  assign scan_out[SCAN_CHAINS-1:TOP_CHAIN_LO] = '0;

endmodule
