module counter (
  input  logic       clk,
  input  logic       rst_n,
  output logic [7:0] count
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + 8'd1;
    end
  end

endmodule
