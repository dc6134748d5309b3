module zle_scan_dut #(
  parameter int PORTS = 36,
  parameter int CLOCKS = 2
) (
  input  logic [CLOCKS-1:0] clk,
  input  logic              scan_en,
  input  logic [PORTS-1:0]  scan_in,
  output logic [PORTS-1:0]  scan_out
);

  // test mode
  // Each domain has its own test clock, in the order of zle_top_SCAN_CLOCKS in
  // the checks' make include. scan_mode selects the reference input in the PLL
  // bypass mux and opens the core clock gate, and both resets are held
  // inactive at their pins.
  zle_top u_top (
    .ref_clk(clk[0]),
    .rst_n(1'b1),
    .hclk(clk[1]),
    .hresetn(1'b1),
    .core_clk_out(),
    .core_rst_n_out(),
    .scan_mode(1'b1),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .host_rd_valid(1'b0),
    .host_rd_ready(),
    .host_rd_addr('0),
    .host_rd_tag('0),
    .host_wr_valid(1'b0),
    .host_wr_ready(),
    .host_wr_addr('0),
    .host_wr_tag('0),
    .host_wr_data('0),
    .host_rsp_valid(),
    .host_rsp_ready(1'b0),
    .host_rsp_tag(),
    .host_rsp_data(),
    .host_cmp_valid(),
    .host_cmp_ready(1'b0),
    .host_cmp_tag(),
    .media0_req_valid(),
    .media0_req_write(),
    .media0_req_addr(),
    .media0_req_tag(),
    .media0_req_data(),
    .media0_req_credit(1'b0),
    .media0_rsp_valid(1'b0),
    .media0_rsp_ready(),
    .media0_rsp_tag('0),
    .media0_rsp_data('0),
    .media1_req_valid(),
    .media1_req_write(),
    .media1_req_addr(),
    .media1_req_tag(),
    .media1_req_data(),
    .media1_req_credit(1'b0),
    .media1_rsp_valid(1'b0),
    .media1_rsp_ready(),
    .media1_rsp_tag('0),
    .media1_rsp_data('0),
    .ahb_hsel(1'b0),
    .ahb_haddr('0),
    .ahb_htrans('0),
    .ahb_hwrite(1'b0),
    .ahb_hsize('0),
    .ahb_hwdata('0),
    .ahb_hready(1'b1),
    .ahb_hreadyout(),
    .ahb_hresp(),
    .ahb_hrdata()
  );

endmodule
