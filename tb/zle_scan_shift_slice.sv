module zle_scan_dut #(
  parameter int PORTS = 4,
  parameter int CLOCKS = 1
) (
  input  logic [CLOCKS-1:0] clk,
  input  logic              scan_en,
  input  logic [PORTS-1:0]  scan_in,
  output logic [PORTS-1:0]  scan_out
);

  zle_slice u_slice (
    .clk(clk[0]),
    .rst_n(1'b1),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .rd_valid(1'b0),
    .rd_addr('0),
    .rd_tag('0),
    .rd_credit(),
    .wr_valid(1'b0),
    .wr_op('0),
    .wr_payload('0),
    .wr_credit(),
    .rsp_valid(),
    .rsp_kind(),
    .rsp_tag(),
    .rsp_value(),
    .rsp_credit(1'b0),
    .mreq_valid(),
    .mreq_kind(),
    .mreq_addr(),
    .mreq_id(),
    .mreq_data(),
    .mreq_credit(1'b0),
    .mrsp_valid(1'b0),
    .mrsp_kind('0),
    .mrsp_id('0),
    .mrsp_data('0)
  );

endmodule
