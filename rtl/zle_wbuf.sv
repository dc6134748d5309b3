module zle_wbuf
  import zle_pkg::*;
(
  input  logic                  clk,
  input  logic                  scan_en,

  input  logic                  write_valid,
  input  logic [WBUF_IDX_W-1:0] write_entry,
  input  logic [DATA_W-1:0]     write_data,

  input  logic [WBUF_IDX_W-1:0] read_entry,
  output logic [DATA_W-1:0]     read_data
);

  logic [WBUF_ENTRIES-1:0][DATA_W-1:0] entry_data;

  // entries
  for (genvar entry = 0; entry < WBUF_ENTRIES; entry++) begin : g_entry
    zle_gated_reg #(
      .WIDTH(DATA_W)
    ) u_data (
      .clk(clk),
      .enable(write_valid & (write_entry == WBUF_IDX_W'(entry))),
      .test_enable(scan_en),
      .d(write_data),
      .q(entry_data[entry])
    );
  end

  // read port, shared by both media ports
  assign read_data = entry_data[read_entry];

endmodule
