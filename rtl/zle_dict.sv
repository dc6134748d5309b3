module zle_dict
  import zle_pkg::*;
(
  input  logic                  clk,

  input  logic                  clear_valid,
  input  logic [DICT_IDX_W-1:0] clear_index,
  input  logic                  load_valid,
  input  logic [DICT_IDX_W-1:0] load_index,
  input  logic [VALUE_W-1:0]    load_value,
  input  logic                  lookup_valid,
  input  logic [DICT_IDX_W-1:0] lookup_index,

  input  logic [VALUE_W-1:0]    hash_value,
  output logic [DICT_IDX_W-1:0] hash_index,

  input  logic [VALUE_W-1:0]    check_value,
  output logic [VALUE_W-1:0]    entry_value,
  output logic                  entry_match
);

  logic                  ram_ce;
  logic                  ram_we;
  logic [DICT_IDX_W-1:0] ram_addr;
  logic [VALUE_W-1:0]    ram_wd;

  // hash: xor of the eight bytes
  always_comb begin
    hash_index = '0;
    for (int i = 0; i < VALUE_W / 8; i++) begin
      hash_index = hash_index ^ hash_value[8*i +: 8];
    end
  end

  // port: reset clear, then load, then lookup
  assign ram_ce = clear_valid | load_valid | lookup_valid;
  assign ram_we = clear_valid | load_valid;

  always_comb begin
    if (clear_valid) begin
      ram_addr = clear_index;
      ram_wd = '0;
    end else if (load_valid) begin
      ram_addr = load_index;
      ram_wd = load_value;
    end else begin
      ram_addr = lookup_index;
      ram_wd = load_value;
    end
  end

  zle_sram_256x64 u_ram (
    .clk     (clk),
    .ce_in   (ram_ce),
    .we_in   (ram_we),
    .addr_in (ram_addr),
    .wd_in   (ram_wd),
    .rd_out  (entry_value)
  );

  // a zero entry never matches
  assign entry_match = (entry_value == check_value) & (|check_value);

endmodule
