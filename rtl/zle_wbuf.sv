module zle_wbuf
  import zle_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  write_valid,
  input  logic [WBUF_IDX_W-1:0] write_entry,
  input  logic [DATA_W-1:0]     write_data,

  input  logic [1:0][WBUF_IDX_W-1:0] read_entry,
  output logic [1:0][DATA_W-1:0]     read_data
);

  logic                                stage_valid;
  logic [WBUF_IDX_W-1:0]               stage_entry;
  logic [DATA_W-1:0]                   stage_data;
  logic [WBUF_ENTRIES-1:0][DATA_W-1:0] entry_data;

  // input register
  // The line arrives from the north corridor and is registered beside its bit slices, from
  // where it reaches the entry a cycle later. An entry is read no earlier than several cycles
  // after it is written, and a release reaches ingress two cycles before the last read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      stage_entry <= write_entry;
    end
  end

  zle_gated_reg #(
    .WIDTH(DATA_W)
  ) u_stage (
    .clk(clk),
    .enable(write_valid),
    .test_enable(scan_en),
    .d(write_data),
    .q(stage_data)
  );

  // entries
  for (genvar entry = 0; entry < WBUF_ENTRIES; entry++) begin : g_entry
    zle_gated_reg #(
      .WIDTH(DATA_W)
    ) u_data (
      .clk(clk),
      .enable(stage_valid & (stage_entry == WBUF_IDX_W'(entry))),
      .test_enable(scan_en),
      .d(stage_data),
      .q(entry_data[entry])
    );
  end

  // read ports, one for each media port
  for (genvar port = 0; port < 2; port++) begin : g_read
    assign read_data[port] = entry_data[read_entry[port]];
  end

endmodule
