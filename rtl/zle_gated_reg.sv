module zle_gated_reg #(
  parameter int WIDTH = 64,
  parameter int GROUP = 64
) (
  input  logic             clk,
  input  logic             enable,
  input  logic             test_enable,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  localparam int GROUPS = (WIDTH + GROUP - 1) / GROUP;

  // one clock gate for each group of bits, so that a gate sits beside the flops it drives
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    localparam int LOW = group * GROUP;
    localparam int SIZE = (WIDTH - LOW < GROUP) ? WIDTH - LOW : GROUP;

    logic            gated_clk;
    logic [SIZE-1:0] bits_q;

    zle_icg u_icg (
      .clk(clk),
      .enable(enable),
      .test_enable(test_enable),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      bits_q <= d[LOW +: SIZE];
    end

    assign q[LOW +: SIZE] = bits_q;
  end

endmodule
