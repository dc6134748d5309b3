module zle_arbiter #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] above;
  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] masked_below;
  logic [WIDTH-1:0] request_below;

  // round robin: requests above the last winner come first
  assign masked = request & above;

  assign masked_below[0] = 1'b0;
  assign request_below[0] = 1'b0;

  for (genvar index = 1; index < WIDTH; index++) begin : g_below
    assign masked_below[index] = masked_below[index-1] | masked[index-1];
    assign request_below[index] = request_below[index-1] | request[index-1];
  end

  assign grant = (masked != '0) ? (masked & ~masked_below) : (request & ~request_below);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above <= '0;
    end else if (request != '0) begin
      above <= ~(grant | (grant - WIDTH'(1)));
    end
  end

endmodule
